// Kogge-Stone adder with carry-in.
module cge_prefix_adder #(
    parameter int WIDTH = 20
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0]           half_sum;
    wire  [LEVELS:0][WIDTH-1:0] group_generate;
    wire  [LEVELS-1:0][WIDTH-1:0] group_propagate;   // the last level needs none

    // BIT GENERATE AND PROPAGATE
    // The carry-in is merged into the generate of bit 0, so group generate i
    // becomes the carry into bit i+1.
    assign half_sum = a ^ b;
    assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
    assign group_propagate[0] = half_sum;

    // PREFIX TREE
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << level;

        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            if (i >= SPAN) begin : g_merge
                assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
            end else begin : g_pass
                assign group_generate[level+1][i] = group_generate[level][i];
            end

            if (level + 1 < LEVELS && i >= SPAN) begin : g_merge_propagate
                assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
            end else if (level + 1 < LEVELS) begin : g_pass_propagate
                assign group_propagate[level+1][i] = group_propagate[level][i];
            end
        end
    end

    // SUM
    assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
