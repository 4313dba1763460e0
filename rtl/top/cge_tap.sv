// Header tap register and steering toward the west and east slice pairs.
module cge_tap (
    input  logic                 clk,
    input  logic                 reset_n,
    input  logic                 scan_en,

    input  logic [3:0]           fab_hdr_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [191:0]         fab_hdr_data,   // reserved bits are not registered
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]          local_time,     // fab_stamp of this cycle
    input  logic                 stamp_valid,
    input  logic                 init_busy,
    input  logic [4:0]           epoch_shift,

    output logic [1:0][3:0]      west_valid,     // slices 0 and 1
    output logic [163:0]         west_data,
    output logic [31:0]          west_time,
    output logic [3:0]           west_epoch,
    output logic [1:0][3:0]      east_valid,     // slices 2 and 3
    output logic [163:0]         east_data,
    output logic [31:0]          east_time,
    output logic [3:0]           east_epoch,

    output logic [2:0]           tap_drops
);

    // TAP REGISTER
    logic [3:0]       valid_q;
    logic             open_q;
    logic [31:0]      time_q;
    logic [3:0][40:0] lane_q;
    logic [3:0][1:0]  slice_q;
    logic             tap_clk;

    // Taps are taken only with valid local time and after init
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            valid_q <= '0;
            open_q  <= 1'b0;
        end else begin
            valid_q <= fab_hdr_valid;
            open_q  <= stamp_valid && !init_busy;
        end
    end

    always_ff @(posedge clk)
        time_q <= local_time;

    cge_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (|fab_hdr_valid),
        .reset_active(!reset_n),
        .scan_en     (scan_en),
        .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
        for (int k = 0; k < 4; k++) begin
            lane_q[k]  <= {fab_hdr_data[48*k+37 +: 6], fab_hdr_data[48*k+32 +: 3],
                           fab_hdr_data[48*k +: 32]};
            slice_q[k] <= fab_hdr_data[48*k+35 +: 2];
        end
    end

    // STEERING
    logic [3:0]      accepted;
    logic [15:0]     steer;          // lane k to slice s in bit 4s+k
    logic [3:0]      epoch;

    assign accepted = valid_q & {4{open_q}};
    assign epoch    = 4'(time_q >> epoch_shift);

    always_comb begin
        for (int s = 0; s < 4; s++)
            for (int k = 0; k < 4; k++)
                steer[4*s + k] = accepted[k] && slice_q[k] == 2'(s);
    end

    always_comb begin
        tap_drops = '0;
        for (int k = 0; k < 4; k++)
            tap_drops = tap_drops + 3'(valid_q[k] && !open_q);
    end

    // STEERING REGISTERS
    // One copy per slice pair, because the wire to slices 0 and 3 takes a
    // cycle of its own.
    logic [1:0][3:0] west_valid_q;
    logic [1:0][3:0] east_valid_q;
    logic [163:0]    west_data_q;
    logic [163:0]    east_data_q;
    logic [31:0]     west_time_q;
    logic [31:0]     east_time_q;
    logic [3:0]      west_epoch_q;
    logic [3:0]      east_epoch_q;
    logic            west_clk;
    logic            east_clk;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            west_valid_q <= '0;
            east_valid_q <= '0;
        end else begin
            west_valid_q <= steer[7:0];
            east_valid_q <= steer[15:8];
        end
    end

    // Keep the two time copies apart, synthesis would merge them otherwise
    (* keep *)
    always_ff @(posedge clk) begin
        west_time_q  <= time_q;
        west_epoch_q <= epoch;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        east_time_q  <= time_q;
        east_epoch_q <= epoch;
    end

    cge_clock_gate u_west_gate (
        .clk         (clk),
        .enable      (|steer[7:0]),
        .reset_active(!reset_n),
        .scan_en     (scan_en),
        .gated_clk   (west_clk)
    );

    cge_clock_gate u_east_gate (
        .clk         (clk),
        .enable      (|steer[15:8]),
        .reset_active(!reset_n),
        .scan_en     (scan_en),
        .gated_clk   (east_clk)
    );

    always_ff @(posedge west_clk)
        west_data_q <= lane_q;

    always_ff @(posedge east_clk)
        east_data_q <= lane_q;

    assign west_valid = west_valid_q;
    assign west_data  = west_data_q;
    assign west_time  = west_time_q;
    assign west_epoch = west_epoch_q;
    assign east_valid = east_valid_q;
    assign east_data  = east_data_q;
    assign east_time  = east_time_q;
    assign east_epoch = east_epoch_q;

endmodule
