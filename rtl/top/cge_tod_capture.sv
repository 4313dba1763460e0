// Time-of-day capture and the request side of the handshake.
module cge_tod_capture (
    input  logic        tod_clk,
    input  logic        tod_reset_n,
    input  logic        scan_en,
    input  logic [47:0] tod_time,
    input  logic        ack_sync,
    output logic        req,
    output logic [47:0] held_time
);

    logic [47:0] time_q;
    logic [47:0] held_q;
    logic        req_q;
    logic        load;
    logic        held_clk;

    always_ff @(posedge tod_clk)
        time_q <= tod_time;

    assign load = !req_q && !ack_sync;

    always_ff @(posedge tod_clk) begin
        if (!tod_reset_n)
            req_q <= 1'b0;
        else if (load)
            req_q <= 1'b1;
        else if (ack_sync)
            req_q <= 1'b0;
    end

    // The held data has no reset and must not move while the core side may
    // sample it, so reset does not open this gate.
    cge_clock_gate u_held_gate (
        .clk         (tod_clk),
        .enable      (load),
        .reset_active(1'b0),
        .scan_en     (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk)
        held_q <= time_q;

    assign req       = req_q;
    assign held_time = held_q;

endmodule
