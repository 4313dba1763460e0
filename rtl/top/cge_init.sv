// Init sequencer, running after every core reset.
module cge_init (
    input  logic       clk,
    input  logic       reset_n,
    output logic       init_busy,
    output logic       init_busy_next,
    output logic       init_write,     // credit and scale words
    output logic [5:0] init_address
);

    // 136 cycles cover the slices' 128 rows behind their extra reset register
    localparam logic [7:0] LAST_CYCLE = 8'd135;

    logic [7:0] count_q;
    logic       busy_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            count_q <= '0;
            busy_q  <= 1'b1;
        end else if (busy_q) begin
            count_q <= count_q + 8'd1;
            busy_q  <= count_q != LAST_CYCLE;
        end
    end

    assign init_busy      = busy_q;
    assign init_busy_next = !reset_n || (busy_q && count_q != LAST_CYCLE);
    assign init_write     = busy_q && count_q[7:6] == 2'd0;
    assign init_address   = count_q[5:0];

endmodule
