// Local time base, corrected from time-of-day samples over a handshake.
module cge_time_base (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        tod_clk,
    input  logic        tod_reset_n,
    input  logic        scan_en,
    input  logic [47:0] tod_time,
    output logic [31:0] local_time,
    output logic        local_time_valid
);

    // Capture and synchronizer latency between the ToD sample and its use
    localparam logic [47:0] TARGET_OFFSET = 48'd12;

    // TOD SIDE
    logic        tod_req;
    logic [47:0] held_time;
    logic        ack_q;
    logic        ack_sync;

    cge_tod_capture u_tod (
        .tod_clk    (tod_clk),
        .tod_reset_n(tod_reset_n),
        .scan_en    (scan_en),
        .tod_time   (tod_time),
        .ack_sync   (ack_sync),
        .req        (tod_req),
        .held_time  (held_time)
    );

    cge_sync u_ack_sync (
        .clk     (tod_clk),
        .async_in(ack_q),
        .sync_out(ack_sync)
    );

    // HANDSHAKE
    // The first handshake after a core reset may carry a sample taken before
    // it, so it is acknowledged without loading.
    logic req_sync;
    logic take;
    logic seen_q;
    logic apply_q;

    cge_sync u_req_sync (
        .clk     (core_clk),
        .async_in(tod_req),
        .sync_out(req_sync)
    );

    assign take = req_sync && !ack_q;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            ack_q   <= 1'b0;
            seen_q  <= 1'b0;
            apply_q <= 1'b0;
        end else begin
            ack_q   <= req_sync;
            apply_q <= take && seen_q;
            if (take)
                seen_q <= 1'b1;
        end
    end

    // TARGET
    // held_time is stable while req is high, so it is read across the clock
    // domains here without a synchronizer.
    logic [47:0] target_q;
    logic        target_clk;

    cge_clock_gate u_target_gate (
        .clk         (core_clk),
        .enable      (take),
        .reset_active(!core_reset_n),
        .scan_en     (scan_en),
        .gated_clk   (target_clk)
    );

    always_ff @(posedge target_clk)
        target_q <= held_time + TARGET_OFFSET;

    // LOCAL TIME
    // Advances on eight of every nine cycles, 1 ns per ns at 1.125 GHz.
    logic [47:0] local_q;
    logic        valid_q;
    logic [3:0]  phase_q;
    logic        skip_q;
    logic        advance;
    logic [47:0] difference;
    logic        ahead;
    logic        behind;
    logic        skip;
    logic        jump;

    assign advance = phase_q != 4'd8;
    // The time of day wraps at 2^48 ns, so the target is judged against local
    // time by the sign of their 48-bit difference, not as unsigned numbers.
    assign difference = target_q - local_q;
    assign ahead      = !difference[47] && (difference != '0);
    assign behind     = difference[47];
    assign jump    = apply_q && (!valid_q || ahead);

    // A target behind local time skips the next advance instead of stepping back
    assign skip = skip_q || (apply_q && valid_q && behind);

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            local_q <= '0;
            valid_q <= 1'b0;
            phase_q <= '0;
            skip_q  <= 1'b0;
        end else begin
            phase_q <= advance ? phase_q + 4'd1 : 4'd0;
            skip_q  <= skip && !advance && !jump;
            if (jump)
                local_q <= target_q;
            else if (advance && !skip)
                local_q <= local_q + 48'd1;
            if (apply_q)
                valid_q <= 1'b1;
        end
    end

    assign local_time       = local_q[31:0];
    assign local_time_valid = valid_q;

endmodule
