// Epoch-half flags of the 128 rows of one record bank.
module cge_row_flags (
    input  logic       clk,
    input  logic       set_valid,
    input  logic [6:0] set_row,
    input  logic       set_half,
    input  logic [1:0] clear_half,
    input  logic [6:0] read_row,
    output logic [1:0] read_flags
);

    logic [127:0]      row_select;
    logic [1:0][127:0] half_flags_q;

    assign row_select = 128'd1 << set_row;

    // SET AND CLEAR
    // A set wins over a clear of the same half in the same cycle. Reset comes
    // in as a clear of both halves.
    always_ff @(posedge clk) begin
        for (int half = 0; half < 2; half++) begin
            if (clear_half[half])
                half_flags_q[half] <= {128{set_valid && set_half == half[0]}} & row_select;
            else if (set_valid && set_half == half[0])
                half_flags_q[half] <= half_flags_q[half] | row_select;
        end
    end

    // READ
    assign read_flags = {half_flags_q[1][read_row], half_flags_q[0][read_row]};

endmodule
