// Scale table, scale lanes and the queue manager's scale output.
module cge_scale #(
    parameter int LANES = 32
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         word_valid,     // accepted word beat, incoming register
    input  logic [5:0]   word_sender,
    input  logic [255:0] word_data,

    input  logic [7:0]   scale_base,
    input  logic [7:0]   scale_gain,
    input  logic [7:0]   scale_band,

    input  logic         init_write,
    input  logic [5:0]   init_address,

    output logic         qm_scale_valid,
    output logic [5:0]   qm_scale_device,
    output logic [255:0] qm_scale_data
);

    localparam int         PASSES    = 32 / LANES;
    localparam logic [1:0] LAST_PASS = 2'(PASSES - 1);

    // PASS CONTROL
    // Pass 0 multiplies straight from the incoming register in the cycle of
    // the accept, later passes from the held gradients. Word beats are at
    // least four cycles apart, so at most one word is in the lanes.
    logic              multiply_valid;
    logic [1:0]        multiply_pass;
    logic [PASSES-1:0] multiply_active;   // one-hot pass in the multiply stage
    logic              target_valid_q;
    logic [1:0]        target_pass_q;
    logic [5:0]        target_sender_q;
    logic              clamp_valid_q;
    logic [1:0]        clamp_pass_q;

    if (PASSES > 1) begin : g_passes
        logic [PASSES-2:0] later_q;       // bit j-1 for pass j

        always_ff @(posedge clk) begin
            if (!reset_n)
                later_q <= '0;
            else
                later_q <= multiply_active[PASSES-2:0];
        end

        assign multiply_active = {later_q, word_valid};
    end else begin : g_single
        assign multiply_active = word_valid;
    end

    assign multiply_valid = |multiply_active;

    always_comb begin
        multiply_pass = '0;
        for (int pass = 1; pass < PASSES; pass++)
            if (multiply_active[pass])
                multiply_pass = multiply_pass | 2'(pass);
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            target_valid_q <= 1'b0;
            clamp_valid_q  <= 1'b0;
        end else begin
            target_valid_q <= multiply_valid;
            clamp_valid_q  <= target_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid)
            target_sender_q <= word_sender;
        if (multiply_valid)
            target_pass_q <= multiply_pass;
        if (target_valid_q)
            clamp_pass_q <= target_pass_q;
    end

    // WORD SCALE
    // Every pass of a word is computed with one SCALE value. The copy is
    // loaded in each cycle that no later pass of a word follows, so a word
    // accepted in cycle A takes SCALE as it stood in cycle A-1, with its
    // negated gain, for all of its passes. The stages behind the multiply
    // carry the base and band of the pass they hold, since with four passes
    // the next word's first pass can meet the last passes of a word.
    logic       word_hold;
    logic [7:0] word_gain_q;
    logic [9:0] word_gain_negative_q;
    logic [7:0] word_base_q;
    logic [7:0] word_band_q;
    logic [7:0] target_base_q;
    logic [7:0] target_band_q;
    logic [7:0] clamp_band_q;

    if (PASSES > 1) begin : g_hold
        assign word_hold = |multiply_active[PASSES-2:0];
    end else begin : g_no_hold
        assign word_hold = 1'b0;
    end

    always_ff @(posedge clk) begin
        if (!word_hold) begin
            word_gain_q          <= scale_gain;
            word_gain_negative_q <= -{2'd0, scale_gain};
            word_base_q          <= scale_base;
            word_band_q          <= scale_band;
        end
        if (multiply_valid) begin
            target_base_q <= word_base_q;
            target_band_q <= word_band_q;
        end
        if (target_valid_q)
            clamp_band_q <= target_band_q;
    end

    // SCALE TABLE
    // Buffer k holds lanes 8k to 8k+7 and is read only in the pass that uses
    // them. A read can meet a write-back only with four passes, and then only
    // for the sender of the word before, whose scales are forwarded, so the
    // buffers need no bypass.
    logic [3:0][63:0] stored;
    logic [31:0][7:0] scale_q;

    for (genvar k = 0; k < 4; k++) begin : g_scale_buffer
        cge_regfile #(
            .BYPASS(1'b0)
        ) u_buffer (
            .clk          (clk),
            .read_enable  (target_valid_q && target_pass_q == 2'((8 * k) / LANES)),
            .read_address (target_sender_q),
            .read_data    (stored[k]),
            .write_enable (init_write || qm_scale_valid),
            .write_address(init_write ? init_address : qm_scale_device),
            .write_data   (init_write ? {8{8'h80}} : scale_q[8*k +: 8]),
            .write_mask   ('1)
        );
    end

    // LANES
    logic [31:0][7:0]      stored_bytes;
    logic [LANES-1:0][7:0] lane_gradient;
    logic [LANES-1:0][7:0] lane_scale;

    assign stored_bytes = stored;

    if (PASSES > 1) begin : g_held
        // Gradients of passes 1 and up, for the cycles after the accept
        logic [255:LANES*8] held_q;
        logic               held_clk;

        cge_clock_gate u_held_gate (
            .clk         (clk),
            .enable      (word_valid),
            .reset_active(!reset_n),
            .scan_en     (scan_en),
            .gated_clk   (held_clk)
        );

        always_ff @(posedge held_clk)
            held_q <= word_data[255:LANES*8];

        always_comb begin
            lane_gradient = word_data[LANES*8-1:0] & {LANES*8{word_valid}};
            for (int pass = 1; pass < PASSES; pass++)
                lane_gradient = lane_gradient
                              | (held_q[pass*LANES*8 +: LANES*8] & {LANES*8{multiply_active[pass]}});
        end
    end else begin : g_direct
        assign lane_gradient = word_data;
    end

    // FORWARDING
    // With one or two passes the write-back of a word is done before the
    // first read for a word four cycles behind. With four passes that read
    // comes three cycles early, so the previous word is taken from the
    // output register while it holds the same sender.
    logic [LANES-1:0][7:0] lane_previous;

    if (PASSES == 4) begin : g_forward
        logic       sender_known_q;
        logic       target_forward_q;
        logic [3:0] stored_select_q;   // one-hot pass, previous from the buffer
        logic [3:0] forward_select_q;  // one-hot pass, previous forwarded

        always_ff @(posedge clk) begin
            if (!reset_n)
                sender_known_q <= 1'b0;
            else if (word_valid)
                sender_known_q <= 1'b1;
        end

        // target_sender_q still holds the previous accepted sender at this edge
        always_ff @(posedge clk) begin
            if (word_valid)
                target_forward_q <= sender_known_q && word_sender == target_sender_q;
            if (target_valid_q) begin
                for (int pass = 0; pass < 4; pass++) begin
                    stored_select_q[pass]  <= target_pass_q == 2'(pass) && !target_forward_q;
                    forward_select_q[pass] <= target_pass_q == 2'(pass) && target_forward_q;
                end
            end
        end

        always_comb begin
            for (int i = 0; i < LANES; i++) begin
                lane_previous[i] = '0;
                for (int pass = 0; pass < 4; pass++)
                    lane_previous[i] = lane_previous[i]
                                     | (stored_bytes[pass*LANES + i] & {8{stored_select_q[pass]}})
                                     | (scale_q[pass*LANES + i] & {8{forward_select_q[pass]}});
            end
        end
    end else begin : g_stored
        always_comb begin
            for (int i = 0; i < LANES; i++) begin
                lane_previous[i] = stored_bytes[i];
                for (int pass = 1; pass < PASSES; pass++)
                    if (clamp_pass_q == 2'(pass))
                        lane_previous[i] = stored_bytes[pass*LANES + i];
            end
        end
    end

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        cge_scale_lane u_lane (
            .clk          (clk),
            .reset_n      (reset_n),
            .scan_en      (scan_en),
            .enable       (multiply_valid || target_valid_q),
            .gradient     (lane_gradient[i]),
            .gain         (word_gain_q),
            .gain_negative(word_gain_negative_q),
            .base         (target_base_q),
            .band         (clamp_band_q),
            .previous     (lane_previous[i]),
            .scale        (lane_scale[i])
        );
    end

    // OUTPUT REGISTER
    // Pass j loads bytes j*LANES and up, so the contents change while
    // qm_scale_valid is low. The register keeps the last word for forwarding.
    logic       valid_q;
    logic [5:0] device_q;

    for (genvar pass = 0; pass < PASSES; pass++) begin : g_segment
        logic                  segment_clk;
        logic [LANES-1:0][7:0] segment_q;

        cge_clock_gate u_gate (
            .clk         (clk),
            .enable      (clamp_valid_q && clamp_pass_q == 2'(pass)),
            .reset_active(!reset_n),
            .scan_en     (scan_en),
            .gated_clk   (segment_clk)
        );

        always_ff @(posedge segment_clk)
            segment_q <= lane_scale;

        assign scale_q[pass*LANES +: LANES] = segment_q;
    end

    always_ff @(posedge clk) begin
        if (!reset_n)
            valid_q <= 1'b0;
        else
            valid_q <= clamp_valid_q && clamp_pass_q == LAST_PASS;
    end

    // Holds until the next word reaches its last target pass, past the write-back
    always_ff @(posedge clk) begin
        if (target_valid_q && target_pass_q == LAST_PASS)
            device_q <= target_sender_q;
    end

    assign qm_scale_valid  = valid_q;
    assign qm_scale_device = device_q;
    assign qm_scale_data   = scale_q;

endmodule
