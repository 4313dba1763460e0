// One scale lane: gain multiply, target with saturation and band clamp.
module cge_scale_lane (
    input  logic       clk,
    input  logic       reset_n,
    input  logic       scan_en,
    input  logic       enable,         // a pass is in either pipeline stage
    input  logic [7:0] gradient,       // signed
    input  logic [7:0] gain,
    input  logic [9:0] gain_negative,  // -gain, one copy for all lanes
    input  logic [7:0] base,
    input  logic [7:0] band,
    input  logic [7:0] previous,       // one cycle after the target stage
    output logic [7:0] scale
);

    logic pipe_clk;

    cge_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .reset_active(!reset_n),
        .scan_en     (scan_en),
        .gated_clk   (pipe_clk)
    );

    // MULTIPLY, FIRST STAGE
    // Radix-4 Booth digits of the gradient select 0, +-gain or +-2 gain, and
    // two carry-save rows reduce the four partial products to two.
    logic [8:0]       digits;
    logic [3:0][9:0]  partial;
    logic [3:0][16:0] aligned;
    logic [16:0]      sum1;
    logic [16:0]      carry1;
    logic [16:0]      sum2;
    logic [16:0]      carry2;
    logic             low_carry;

    assign digits = {gradient, 1'b0};

    for (genvar j = 0; j < 4; j++) begin : g_partial
        always_comb begin
            case (digits[2*j +: 3])
                3'b001, 3'b010: partial[j] = {2'b00, gain};
                3'b011:         partial[j] = {1'b0, gain, 1'b0};
                3'b100:         partial[j] = {gain_negative[8:0], 1'b0};
                3'b101, 3'b110: partial[j] = gain_negative;
                default:        partial[j] = '0;
            endcase
        end

        assign aligned[j] = 17'({{7{partial[j][9]}}, partial[j]} << (2 * j));
    end

    assign sum1   = aligned[0] ^ aligned[1] ^ aligned[2];
    assign carry1 = ((aligned[0] & aligned[1]) | (aligned[0] & aligned[2])
                   | (aligned[1] & aligned[2])) << 1;
    assign sum2   = sum1 ^ carry1 ^ aligned[3];
    assign carry2 = ((sum1 & carry1) | (sum1 & aligned[3]) | (carry1 & aligned[3])) << 1;

    // Only p >> 4 is used, so the low four bits leave just their carry
    assign low_carry = sum2[3:0] > ~carry2[3:0];

    logic [12:0] sum_q;
    logic [12:0] carry_q;
    logic        low_carry_q;

    always_ff @(posedge pipe_clk) begin
        sum_q       <= sum2[16:4];
        carry_q     <= carry2[16:4];
        low_carry_q <= low_carry;
    end

    // MULTIPLY, SECOND STAGE, TARGET
    // The final add of the product is merged with the subtraction from the
    // base. The target lies within -2024 to 2295, exact in 13 bits.
    logic [12:0] target_wide;
    logic [7:0]  target_q;

    assign target_wide = {5'd0, base} - sum_q - carry_q - 13'(low_carry_q);

    always_ff @(posedge pipe_clk) begin
        if (target_wide[12])
            target_q <= 8'd0;
        else if (|target_wide[11:8])
            target_q <= 8'd255;
        else
            target_q <= target_wide[7:0];
    end

    // BAND CLAMP
    // A scale below the band is replaced by target - band, which is then
    // positive, and one above by target + band, which is then below 256, so
    // neither edge needs saturating.
    logic [8:0] lower_wide;
    logic [8:0] upper_wide;
    logic       below;
    logic       above;

    assign lower_wide = {1'b0, target_q} - {1'b0, band};
    assign upper_wide = {1'b0, target_q} + {1'b0, band};
    assign below      = !lower_wide[8] && lower_wide[7:0] > previous;
    assign above      = !upper_wide[8] && upper_wide[7:0] < previous;

    always_comb begin
        if (below)
            scale = lower_wide[7:0];
        else if (above)
            scale = upper_wide[7:0];
        else
            scale = previous;
    end

endmodule
