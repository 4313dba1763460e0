// Gradient unit shared by the four bank pipes.
module cge_gradient (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,
    input  logic [7:0]   min_count,
    input  logic [3:0]   update_valid,
    input  logic [27:0]  update_row,
    input  logic [255:0] update_record,
    input  logic [63:0]  update_start_before,
    input  logic [3:0]   update_empty,
    input  logic [3:0]   update_stale,
    output logic         grd_valid,
    output logic [5:0]   grd_source,
    output logic [2:0]   grd_group,
    output logic [7:0]   grd_value,
    output logic         stale_event
);

    // Rounding constant 2^17 plus the sign-correction terms of the nine
    // partial product rows, -(2^31 + ... + 2^39), modulo 2^41.
    localparam logic [40:0] PRODUCT_CONSTANT = 41'h100_8002_0000;

    logic        numerator_valid_q;
    logic [16:0] numerator_difference_q;
    logic [3:0]  numerator_exponent_q;
    logic [6:0]  numerator_fraction_q;
    logic        numerator_zero_q;
    logic        numerator_stale_q;
    logic [5:0]  numerator_source_q;
    logic [2:0]  numerator_group_q;
    logic        operand_valid_q;
    logic [31:0] operand_multiplicand_q;
    logic [8:0]  operand_reciprocal_q;
    logic        operand_stale_q;
    logic [5:0]  operand_source_q;
    logic [2:0]  operand_group_q;
    logic        partial_valid_q;
    logic [40:0] partial_sum_q;
    logic [40:0] partial_carry_q;
    logic        partial_stale_q;
    logic [5:0]  partial_source_q;
    logic [2:0]  partial_group_q;
    logic        round_valid_q;
    logic [7:0]  round_value_q;
    logic        round_stale_q;
    logic [5:0]  round_source_q;
    logic [2:0]  round_group_q;
    logic        grd_valid_q;
    logic [7:0]  grd_value_q;
    logic        grd_stale_q;
    logic [5:0]  grd_source_q;
    logic [2:0]  grd_group_q;

    logic        numerator_clk;
    logic        operand_clk;
    logic        partial_clk;
    logic        round_clk;
    logic        grd_clk;
    logic        update_any;
    logic [63:0] record;
    logic [15:0] start_before;
    logic        empty;
    logic        stale;
    logic [6:0]  row;
    logic [1:0]  bank;
    logic [16:0] difference;
    logic [15:0] minimum;
    logic [3:0]  exponent;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] normalised;    // bit 15 is always set
    /* verilator lint_on UNUSEDSIGNAL */
    logic        force_zero;
    logic [8:0]  reciprocal;
    logic [16:0] difference_kept;
    logic [31:0] multiplicand;
    logic [8:0][40:0] product_row;
    logic [40:0] level1_sum [3];
    logic [40:0] level1_carry [3];
    logic [40:0] level2_sum [2];
    logic [40:0] level2_carry [2];
    logic [40:0] level3_sum;
    logic [40:0] level3_carry;
    logic [40:0] level4_sum;
    logic [40:0] level4_carry;
    logic [40:0] level5_sum;
    logic [40:0] level5_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [40:0] product;       // bits 17:0 only carry into the result
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0]  saturated;

    function automatic logic [40:0] carry_save_sum(input logic [40:0] x, input logic [40:0] y, input logic [40:0] z);
        carry_save_sum = x ^ y ^ z;
    endfunction

    function automatic logic [40:0] carry_save_carry(input logic [40:0] x, input logic [40:0] y, input logic [40:0] z);
        carry_save_carry = ((x & y) | (x & z) | (y & z)) << 1;
    endfunction

    // STAGE 8: SELECT THE UPDATED PAIR
    // At most one pipe is in its write stage, because dispatch sends one
    // sample per cycle.
    always_comb begin
        record = '0;
        start_before = '0;
        empty = 1'b0;
        stale = 1'b0;
        row = '0;
        for (int index = 0; index < 4; index++) begin
            record |= {64{update_valid[index]}} & update_record[64*index+:64];
            start_before |= {16{update_valid[index]}} & update_start_before[16*index+:16];
            empty |= update_valid[index] & update_empty[index];
            stale |= update_valid[index] & update_stale[index];
            row |= {7{update_valid[index]}} & update_row[7*index+:7];
        end
    end

    assign update_any = update_valid != 4'd0;
    assign bank = {update_valid[2] || update_valid[3], update_valid[1] || update_valid[3]};

    // NUMERATOR
    cge_prefix_adder #(
        .WIDTH(17)
    ) u_difference_adder (
        .a       ({1'b0, record[63:48]}),
        .b       (~{1'b0, start_before}),
        .carry_in(1'b1),
        .sum     (difference)
    );

    // NORMALISED MINIMUM
    assign minimum = {record[27:13], record[12] || record[27:12] == 16'd0};

    always_comb begin
        exponent = 4'd0;
        for (int position = 1; position < 16; position++) begin
            if (minimum[position])
                exponent = 4'(position);
        end
    end

    assign normalised = minimum << (4'd15 - exponent);
    assign force_zero = empty || record[7:0] < min_count;

    cge_clock_gate u_numerator_gate (
        .clk         (clk),
        .enable      (update_any),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (numerator_clk)
    );

    always_ff @(posedge numerator_clk) begin
        numerator_difference_q <= difference;
        numerator_exponent_q <= exponent;
        numerator_fraction_q <= normalised[14:8];
        numerator_zero_q <= force_zero;
        numerator_stale_q <= stale;
        numerator_source_q <= {row[3:0], bank};
        numerator_group_q <= row[6:4];
    end

    // STAGE 9: RECIPROCAL AND PRESHIFT
    // The difference is shifted left by 15 - e here, so that the rounding
    // shift after the multiply is a constant 18 bits.
    cge_reciprocal u_reciprocal (
        .fraction  (numerator_fraction_q),
        .reciprocal(reciprocal)
    );

    assign difference_kept = numerator_zero_q ? 17'd0 : numerator_difference_q;
    assign multiplicand = 32'($signed(difference_kept)) <<< (4'd15 - numerator_exponent_q);

    cge_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (numerator_valid_q),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_multiplicand_q <= multiplicand;
        operand_reciprocal_q <= reciprocal;
        operand_stale_q <= numerator_stale_q;
        operand_source_q <= numerator_source_q;
        operand_group_q <= numerator_group_q;
    end

    // STAGE 10: PARTIAL PRODUCTS AND CARRY-SAVE TREE
    // The sign bit of each row is inverted and the constant corrects it.
    always_comb begin
        for (int bit_index = 0; bit_index < 9; bit_index++)
            product_row[bit_index] = 41'({~(operand_reciprocal_q[bit_index] & operand_multiplicand_q[31]), operand_multiplicand_q[30:0] & {31{operand_reciprocal_q[bit_index]}}}) << bit_index;
    end

    always_comb begin
        for (int triple = 0; triple < 3; triple++) begin
            level1_sum[triple] = carry_save_sum(product_row[3*triple], product_row[3*triple+1], product_row[3*triple+2]);
            level1_carry[triple] = carry_save_carry(product_row[3*triple], product_row[3*triple+1], product_row[3*triple+2]);
        end

        level2_sum[0] = carry_save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
        level2_carry[0] = carry_save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
        level2_sum[1] = carry_save_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
        level2_carry[1] = carry_save_carry(level1_carry[1], level1_sum[2], level1_carry[2]);

        level3_sum = carry_save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
        level3_carry = carry_save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);

        level4_sum = carry_save_sum(level3_sum, level3_carry, level2_carry[1]);
        level4_carry = carry_save_carry(level3_sum, level3_carry, level2_carry[1]);

        level5_sum = carry_save_sum(level4_sum, level4_carry, PRODUCT_CONSTANT);
        level5_carry = carry_save_carry(level4_sum, level4_carry, PRODUCT_CONSTANT);
    end

    cge_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (operand_valid_q),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_sum_q <= level5_sum;
        partial_carry_q <= level5_carry;
        partial_stale_q <= operand_stale_q;
        partial_source_q <= operand_source_q;
        partial_group_q <= operand_group_q;
    end

    // STAGE 11: FINAL ADD, SHIFT AND SATURATE
    cge_prefix_adder #(
        .WIDTH(41)
    ) u_product_adder (
        .a       (partial_sum_q),
        .b       (partial_carry_q),
        .carry_in(1'b0),
        .sum     (product)
    );

    always_comb begin
        if (!product[40] && product[39:25] != 15'd0)
            saturated = 8'd127;
        else if (product[40] && product[39:25] != 15'h7fff)
            saturated = 8'h80;
        else
            saturated = product[25:18];
    end

    cge_clock_gate u_round_gate (
        .clk         (clk),
        .enable      (partial_valid_q),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
        round_value_q <= saturated;
        round_stale_q <= partial_stale_q;
        round_source_q <= partial_source_q;
        round_group_q <= partial_group_q;
    end

    // STAGE 12: GRADIENT OUTPUT REGISTER
    // The stale flag is kept as its own flop beside the value for the A1
    // revision, which gates the value inputs with it.
    cge_clock_gate u_grd_gate (
        .clk         (clk),
        .enable      (round_valid_q),
        .reset_active(reset),
        .scan_en     (scan_en),
        .gated_clk   (grd_clk)
    );

    always_ff @(posedge grd_clk) begin
        grd_value_q <= round_value_q;
        grd_stale_q <= round_stale_q;
        grd_source_q <= round_source_q;
        grd_group_q <= round_group_q;
    end

    // VALIDS
    always_ff @(posedge clk) begin
        if (reset) begin
            numerator_valid_q <= 1'b0;
            operand_valid_q <= 1'b0;
            partial_valid_q <= 1'b0;
            round_valid_q <= 1'b0;
            grd_valid_q <= 1'b0;
        end else begin
            numerator_valid_q <= update_any;
            operand_valid_q <= numerator_valid_q;
            partial_valid_q <= operand_valid_q;
            round_valid_q <= partial_valid_q;
            grd_valid_q <= round_valid_q;
        end
    end

    assign grd_valid = grd_valid_q;
    assign grd_value = grd_value_q;
    assign grd_source = grd_source_q;
    assign grd_group = grd_group_q;
    assign stale_event = grd_valid_q && grd_stale_q;

endmodule
