// Row counter that clears the record banks after reset.
module cge_slice_init (
    input  logic       clk,
    input  logic       reset,
    output logic       init_active,
    output logic [6:0] init_row
);

    logic       active_q;
    logic [6:0] row_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            active_q <= 1'b1;
            row_q <= 7'd0;
        end else if (active_q) begin
            active_q <= row_q != 7'd127;
            row_q <= row_q + 7'd1;
        end
    end

    assign init_active = active_q;
    assign init_row = row_q;

endmodule
