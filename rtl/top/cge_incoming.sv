// Incoming beat register and the drop rules.
module cge_incoming (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         fab_cin_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [329:0] fab_cin_data,   // reserved bits are not registered
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         init_busy,

    output logic         word_valid,
    output logic [5:0]   beat_device,
    output logic [255:0] word_data,

    output logic         request_valid,
    output logic         request_write,
    output logic [2:0]   request_target,
    output logic [7:0]   request_tag,
    output logic [7:0]   request_address,
    output logic [31:0]  request_data,

    output logic         beat_drop,
    output logic         response_drop
);

    // INPUT REGISTER
    logic         valid_q;
    logic         init_q;
    logic [1:0]   kind_q;
    logic [5:0]   device_q;
    logic         response_q;
    logic         write_q;
    logic [2:0]   target_q;
    logic [7:0]   tag_q;
    logic [7:0]   address_q;
    logic [31:0]  data_q;
    logic [255:0] word_q;
    logic         data_clk;

    always_ff @(posedge clk) begin
        if (!reset_n)
            valid_q <= 1'b0;
        else
            valid_q <= fab_cin_valid;
    end

    // Init state of the cycle at the pins, to match qm_credit_ready
    always_ff @(posedge clk)
        init_q <= init_busy;

    cge_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (fab_cin_valid),
        .reset_active(!reset_n),
        .scan_en     (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        kind_q     <= fab_cin_data[329:328];
        device_q   <= fab_cin_data[327:322];
        response_q <= fab_cin_data[320];
        write_q    <= fab_cin_data[319];
        target_q   <= fab_cin_data[318:316];
        tag_q      <= fab_cin_data[311:304];
        address_q  <= fab_cin_data[303:296];
        data_q     <= fab_cin_data[287:256];
        word_q     <= fab_cin_data[255:0];
    end

    // CLASSIFY
    // A word beat is accepted at least four cycles after the previous
    // accepted one. Dropped beats and kind 3 beats leave the spacing alone.
    logic       word_beat;
    logic       config_beat;
    logic [1:0] holdoff_q;

    assign word_beat   = valid_q && (kind_q == 2'd1 || kind_q == 2'd2);
    assign config_beat = valid_q && kind_q == 2'd3;

    assign word_valid    = word_beat && !init_q && holdoff_q == 2'd0;
    assign beat_drop     = (valid_q && kind_q != 2'd0 && init_q)
                        || (word_beat && holdoff_q != 2'd0);
    assign response_drop = config_beat && !init_q && response_q;
    assign request_valid = config_beat && !init_q && !response_q;

    always_ff @(posedge clk) begin
        if (!reset_n)
            holdoff_q <= '0;
        else if (word_valid)
            holdoff_q <= 2'd3;
        else if (holdoff_q != 2'd0)
            holdoff_q <= holdoff_q - 2'd1;
    end

    assign beat_device     = device_q;
    assign word_data       = word_q;
    assign request_write   = write_q;
    assign request_target  = target_q;
    assign request_tag     = tag_q;
    assign request_address = address_q;
    assign request_data    = data_q;

endmodule
