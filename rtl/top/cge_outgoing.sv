// Outgoing beat stream with the credit buffers, pending map and slot service.
module cge_outgoing (
    input  logic            clk,
    input  logic            reset_n,
    input  logic            scan_en,

    input  logic            qm_credit_valid,
    input  logic [63:0]     qm_credit_data,
    output logic            qm_credit_ready,

    input  logic [3:0]      grd_valid,
    input  logic [3:0][5:0] grd_source,
    input  logic [3:0][2:0] grd_group,
    input  logic [3:0][7:0] grd_value,

    input  logic            init_busy_next,
    input  logic            init_write,
    input  logic [5:0]      init_address,

    input  logic            response_available,
    input  logic            response_overdue,
    input  logic [5:0]      response_device,
    input  logic [63:0]     response_field,
    output logic            response_send,

    output logic            fab_cout_valid,
    output logic [329:0]    fab_cout_data
);

    localparam logic [1:0] KIND_CREDIT   = 2'd0;
    localparam logic [1:0] KIND_WORD     = 2'd1;
    localparam logic [1:0] KIND_MERGED   = 2'd2;
    localparam logic [1:0] KIND_RESPONSE = 2'd3;

    // CREDIT INPUT REGISTER
    logic        ready_q;
    logic        credit_valid_q;
    logic [63:0] credit_q;
    logic        credit_clk;

    always_ff @(posedge clk) begin
        if (!reset_n)
            credit_valid_q <= 1'b0;
        else
            credit_valid_q <= qm_credit_valid & ready_q;
    end

    cge_clock_gate u_credit_gate (
        .clk         (clk),
        .enable      (qm_credit_valid),
        .reset_active(!reset_n),
        .scan_en     (scan_en),
        .gated_clk   (credit_clk)
    );

    always_ff @(posedge credit_clk)
        credit_q <= qm_credit_data;

    // Low during init, and for one cycle when a response has waited two
    // cycles. The slot after a low cycle is idle, so a response still
    // overdue in the low cycle leaves in that slot and needs no second drop.
    always_ff @(posedge clk) begin
        if (!reset_n)
            ready_q <= 1'b0;
        else
            ready_q <= !init_busy_next && !(response_overdue && ready_q);
    end

    assign qm_credit_ready = ready_q;

    // GRADIENT RECEIVE REGISTER
    logic [3:0]      grd_valid_q;
    logic [3:0][5:0] grd_source_q;
    logic [3:0][2:0] grd_group_q;
    logic [3:0][7:0] grd_value_q;

    always_ff @(posedge clk) begin
        if (!reset_n)
            grd_valid_q <= '0;
        else
            grd_valid_q <= grd_valid;
    end

    always_ff @(posedge clk) begin
        grd_source_q <= grd_source;
        grd_group_q  <= grd_group;
        grd_value_q  <= grd_value;
    end

    // SLOT SELECTION
    logic [63:0] pending_q;
    logic [63:0] after_q;
    logic [5:0]  credit_device;
    logic        credit_written;
    logic        credit_carries;
    logic        pick_found;
    logic [63:0] pick_first;
    logic [5:0]  pick_index;
    logic [63:0] pick_after;
    logic        idle_slot;
    logic        word_send;
    logic        read_enable;
    logic [5:0]  read_address;

    assign credit_device = credit_q[63:58];

    // A gradient written in this cycle is read through the bypass
    always_comb begin
        credit_written = 1'b0;
        for (int k = 0; k < 4; k++)
            if (grd_valid_q[k] && grd_source_q[k] == credit_device)
                credit_written = 1'b1;
    end

    assign credit_carries = pending_q[credit_device] | credit_written;

    cge_word_picker u_picker (
        .pending      (pending_q),
        .after_pointer(after_q),
        .found        (pick_found),
        .first        (pick_first),
        .index        (pick_index),
        .after_index  (pick_after)
    );

    assign idle_slot     = !credit_valid_q;
    assign response_send = idle_slot && response_available;
    assign word_send     = idle_slot && !response_available && pick_found;
    assign read_enable   = (credit_valid_q && credit_carries) || word_send;
    assign read_address  = credit_valid_q ? credit_device : pick_index;

    // PENDING MAP
    // A set in the cycle of the clear wins, so a bypassed word is sent again.
    logic [63:0] pending_set;
    logic [63:0] pending_clear;

    always_comb begin
        pending_set = '0;
        for (int k = 0; k < 4; k++)
            if (grd_valid_q[k])
                pending_set[grd_source_q[k]] = 1'b1;
    end

    // The clear takes the picker's one-hot word, not the encoded address
    always_comb begin
        if (credit_valid_q)
            pending_clear = credit_carries ? (64'd1 << credit_device) : '0;
        else
            pending_clear = word_send ? pick_first : '0;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            pending_q <= '0;
            after_q   <= '0;
        end else begin
            pending_q <= (pending_q & ~pending_clear) | pending_set;
            if (word_send)
                after_q <= pick_after;
        end
    end

    // CREDIT BUFFERS
    // Read data is zero after a slot without a read, for kinds 0 and 3
    logic [3:0][63:0] buffer_data;

    for (genvar k = 0; k < 4; k++) begin : g_credit_buffer
        logic [63:0] byte_mask;

        assign byte_mask = 64'hFF << {grd_group_q[k], 3'b000};

        cge_regfile #(
            .BYPASS(1'b1)
        ) u_buffer (
            .clk          (clk),
            .read_enable  (read_enable),
            .read_address (read_address),
            .read_data    (buffer_data[k]),
            .write_enable (init_write || grd_valid_q[k]),
            .write_address(init_write ? init_address : grd_source_q[k]),
            .write_data   (init_write ? '0 : {8{grd_value_q[k]}}),
            .write_mask   (init_write ? '1 : byte_mask)
        );
    end

    // SLOT REGISTER
    logic        slot_valid;
    logic        slot_valid_q;
    logic [1:0]  slot_kind_q;
    logic [5:0]  slot_device_q;
    logic [63:0] slot_field_q;
    logic        slot_clk;

    assign slot_valid = credit_valid_q || response_send || word_send;

    always_ff @(posedge clk) begin
        if (!reset_n)
            slot_valid_q <= 1'b0;
        else
            slot_valid_q <= slot_valid;
    end

    cge_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_valid),
        .reset_active(!reset_n),
        .scan_en     (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        if (credit_valid_q) begin
            slot_kind_q   <= credit_carries ? KIND_MERGED : KIND_CREDIT;
            slot_device_q <= credit_device;
            slot_field_q  <= credit_q;
        end else if (response_send) begin
            slot_kind_q   <= KIND_RESPONSE;
            slot_device_q <= response_device;
            slot_field_q  <= response_field;
        end else begin
            slot_kind_q   <= KIND_WORD;
            slot_device_q <= pick_index;
            slot_field_q  <= '0;
        end
    end

    // BEAT REGISTER
    logic         beat_valid_q;
    logic [1:0]   beat_kind_q;
    logic [5:0]   beat_device_q;
    logic         beat_response_q;
    logic [63:0]  beat_field_q;
    logic [255:0] beat_word_q;
    logic         beat_clk;

    always_ff @(posedge clk) begin
        if (!reset_n)
            beat_valid_q <= 1'b0;
        else
            beat_valid_q <= slot_valid_q;
    end

    cge_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (slot_valid_q),
        .reset_active(!reset_n),
        .scan_en     (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_kind_q     <= slot_kind_q;
        beat_device_q   <= slot_device_q;
        beat_response_q <= slot_kind_q == KIND_RESPONSE;
        beat_field_q    <= slot_field_q;
        beat_word_q     <= buffer_data;
    end

    assign fab_cout_valid = beat_valid_q;
    assign fab_cout_data  = {beat_kind_q, beat_device_q, 1'b0, beat_response_q,
                             beat_field_q, beat_word_q};

endmodule
