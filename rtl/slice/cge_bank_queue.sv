// Eight-entry sample queue in front of one record bank.
module cge_bank_queue (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [3:0]   lane_present,    // valid lane for this bank, before the range check
    input  logic [3:0]   lane_accept,     // range check passed
    input  logic [27:0]  lane_row,
    input  logic [63:0]  lane_delay,
    input  logic [3:0]   epoch,
    input  logic [7:0]   stamp,
    input  logic         pop,
    output logic [3:0]   lane_dropped,
    output logic         head_valid,
    output logic [6:0]   head_row,
    output logic [15:0]  head_delay,
    output logic [3:0]   head_epoch,
    output logic [7:0]   head_stamp,
    output logic [1:0]   head_lane
);

    logic [7:0]       head_q;         // one-hot
    logic [7:0]       occupied_q;

    logic             empty;
    logic [7:0]       tail;           // one-hot, first free entry after the head
    logic [3:0]       free_at;        // free_at[o]: the entry o after the tail is free
    logic [3:0]       request;
    logic [3:0][1:0]  rank;
    logic [3:0][3:0]  slot_lane;      // slot_lane[o][k]: lane k fills offset o from the tail
    logic [7:0]       written;
    logic [7:0]       entry_clk;
    logic [7:0][36:0] entry;          // row, delay, epoch, stamp and lane

    // TAIL
    // The occupied entries run from the head without a gap, so the tail is
    // where an occupied entry is followed by a free one. Nothing here waits
    // for the range check.
    assign empty = occupied_q == 8'd0;

    for (genvar position = 0; position < 8; position++) begin : g_tail
        assign tail[position] = (occupied_q[(position+7)%8] && !occupied_q[position]) || (empty && head_q[position]);
    end

    always_comb begin
        for (int offset = 0; offset < 4; offset++) begin
            free_at[offset] = 1'b0;
            for (int position = 0; position < 8; position++)
                free_at[offset] |= tail[position] && !occupied_q[(position+offset)%8];
        end
    end

    // LANE RANKS
    // Lanes of this bank fill the queue in lane order, up to the free entries
    // at the start of the cycle.
    assign request = lane_present & lane_accept;

    assign rank[0] = 2'd0;
    assign rank[1] = {1'b0, request[0]};
    assign rank[2] = {1'b0, request[0]} + {1'b0, request[1]};
    assign rank[3] = {1'b0, request[0]} + {1'b0, request[1]} + {1'b0, request[2]};

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign lane_dropped[lane] = request[lane] && !free_at[rank[lane]];

        for (genvar offset = 0; offset < 4; offset++) begin : g_offset
            assign slot_lane[offset][lane] = request[lane] && rank[lane] == 2'(offset);
        end
    end

    // ENTRIES
    // Every free entry within four of the tail loads when a lane of this bank
    // is present, and only the entries that a lane fills become occupied.
    for (genvar position = 0; position < 8; position++) begin : g_entry
        logic [3:0]  at_offset;
        logic        open;
        logic [3:0]  select;
        logic [6:0]  row_q;
        logic [15:0] delay_q;
        logic [3:0]  epoch_q;
        logic [7:0]  stamp_q;
        logic [1:0]  lane_q;

        for (genvar offset = 0; offset < 4; offset++) begin : g_offset
            assign at_offset[offset] = tail[(position+8-offset)%8];
        end

        for (genvar lane = 0; lane < 4; lane++) begin : g_select
            assign select[lane] = (at_offset[0] && slot_lane[0][lane]) || (at_offset[1] && slot_lane[1][lane]) || (at_offset[2] && slot_lane[2][lane]) || (at_offset[3] && slot_lane[3][lane]);
        end

        assign open = !occupied_q[position] && at_offset != 4'd0;
        assign written[position] = open && select != 4'd0;

        cge_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (open && lane_present != 4'd0),
            .reset_active(reset),
            .scan_en     (scan_en),
            .gated_clk   (entry_clk[position])
        );

        always_ff @(posedge entry_clk[position]) begin
            row_q <= ({7{select[0]}} & lane_row[6:0]) | ({7{select[1]}} & lane_row[13:7]) | ({7{select[2]}} & lane_row[20:14]) | ({7{select[3]}} & lane_row[27:21]);
            delay_q <= ({16{select[0]}} & lane_delay[15:0]) | ({16{select[1]}} & lane_delay[31:16]) | ({16{select[2]}} & lane_delay[47:32]) | ({16{select[3]}} & lane_delay[63:48]);
            lane_q <= {select[2] || select[3], select[1] || select[3]};
            epoch_q <= epoch;
            stamp_q <= stamp;
        end

        assign entry[position] = {row_q, delay_q, epoch_q, stamp_q, lane_q};
    end

    // POINTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            head_q <= 8'd1;
            occupied_q <= 8'd0;
        end else begin
            if (pop)
                head_q <= {head_q[6:0], head_q[7]};
            occupied_q <= (occupied_q & ~({8{pop}} & head_q)) | written;
        end
    end

    // HEAD
    always_comb begin
        {head_row, head_delay, head_epoch, head_stamp, head_lane} = 37'd0;
        for (int position = 0; position < 8; position++)
            {head_row, head_delay, head_epoch, head_stamp, head_lane} |= {37{head_q[position]}} & entry[position];
    end

    assign head_valid = !empty;

endmodule
