// Oldest-first dispatch of one bank queue head per cycle.
module cge_dispatch (
    input  logic [3:0]  head_valid,
    input  logic [31:0] head_stamp,
    input  logic [7:0]  head_lane,
    input  logic [3:0]  bank_busy,
    input  logic        init_active,
    output logic [3:0]  grant
);

    logic [3:0] eligible;

    assign eligible = head_valid & ~bank_busy & {4{!init_active}};

    // AGE COMPARE AND GRANT
    // Stamps are compared modulo 256 cycles, which is exact while no two heads
    // entered more than 127 cycles apart. No sample waits more than 66 cycles,
    // even with all 32 entries full.
    for (genvar i = 0; i < 4; i++) begin : g_head
        logic [3:0] yields;    // yields[j]: head j is eligible and older

        for (genvar j = 0; j < 4; j++) begin : g_other
            if (j == i) begin : g_self
                assign yields[j] = 1'b0;
            end else begin : g_compare
                logic [7:0] stamp_difference;
                logic       older;

                assign stamp_difference = head_stamp[8*j+:8] - head_stamp[8*i+:8];
                assign older = stamp_difference == 8'd0 ? head_lane[2*j+:2] < head_lane[2*i+:2] : stamp_difference[7];
                assign yields[j] = eligible[j] && older;
            end
        end

        assign grant[i] = eligible[i] && yields == 4'd0;
    end

endmodule
