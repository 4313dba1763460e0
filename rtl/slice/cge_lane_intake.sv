// Transit delay and range check of the four sample lanes.
module cge_lane_intake (
    input  logic [3:0]   lane_valid,
    input  logic [127:0] lane_stamp,
    input  logic [31:0]  sample_time,
    input  logic [15:0]  max_delay,
    output logic [3:0]   lane_accept,
    output logic [63:0]  lane_delay,
    output logic [3:0]   range_drop
);

    logic [17:0] limit;

    assign limit = ~{2'b00, max_delay};

    // A lane is accepted when (time - stamp) mod 2^32, taken unsigned, is at
    // most MAX_DELAY. The check is split at bit 16 so that no carry runs over
    // all 32 bits: the upper half must be zero after the borrow of the lower
    // half, and the lower half is compared with MAX_DELAY by a carry-save sum
    // in parallel with the delay itself.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [31:0] stamp_inverse;
        logic [15:0] delay;
        logic        borrow;
        logic [15:0] upper_difference;
        logic        upper_equal;
        logic        upper_one_above;
        logic [17:0] excess_sum;
        logic [17:0] excess_carry;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [17:0] excess;     // bits 17:16 only
        logic [16:0] lower;      // bit 16 only
        /* verilator lint_on UNUSEDSIGNAL */
        logic        below_limit;

        assign stamp_inverse = ~lane_stamp[32*lane+:32];

        // LOWER HALF
        cge_prefix_adder #(
            .WIDTH(17)
        ) u_lower_adder (
            .a       ({1'b0, sample_time[15:0]}),
            .b       ({1'b1, stamp_inverse[15:0]}),
            .carry_in(1'b1),
            .sum     (lower)
        );

        assign delay = lower[15:0];
        assign borrow = lower[16];

        // UPPER HALF
        // time - stamp is 1 in the upper half exactly when time + ~stamp is
        // zero there, which each bit can tell from its own and the next lower
        // bit without a carry chain.
        assign upper_difference = sample_time[31:16] ^ stamp_inverse[31:16];
        assign upper_equal = upper_difference == 16'hffff;
        assign upper_one_above = upper_difference[0] == 1'b0 && (upper_difference[15:1] ^ (sample_time[30:16] | stamp_inverse[30:16])) == 15'd0;

        // LIMIT
        assign excess_sum = {2'b00, sample_time[15:0]} ^ {2'b11, stamp_inverse[15:0]} ^ limit;
        assign excess_carry = {({1'b0, sample_time[15:0]} & {1'b1, stamp_inverse[15:0]}) | ({1'b0, sample_time[15:0]} & limit[16:0]) | ({1'b1, stamp_inverse[15:0]} & limit[16:0]), 1'b0};

        cge_prefix_adder #(
            .WIDTH(18)
        ) u_excess_adder (
            .a       (excess_sum),
            .b       (excess_carry),
            .carry_in(1'b1),
            .sum     (excess)
        );

        assign below_limit = borrow ? excess[17] && !excess[16] : excess[17];

        assign lane_accept[lane] = lane_valid[lane] && below_limit && (borrow ? upper_one_above : upper_equal);
        assign range_drop[lane] = lane_valid[lane] && !lane_accept[lane];
        assign lane_delay[16*lane+:16] = delay;
    end

endmodule
