// Top level of the congestion engine around the four slices.
module cge_top #(
    parameter int SCALE_LANES = 8    // 8, 16 or 32
) (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         tod_clk,
    input  logic         tod_rst_n,
    input  logic [47:0]  tod_time,

    input  logic [3:0]   fab_hdr_valid,
    input  logic [191:0] fab_hdr_data,
    output logic [31:0]  fab_stamp,
    output logic         fab_stamp_valid,
    input  logic         fab_cin_valid,
    input  logic [329:0] fab_cin_data,
    output logic         fab_cout_valid,
    output logic [329:0] fab_cout_data,

    input  logic         qm_credit_valid,
    input  logic [63:0]  qm_credit_data,
    output logic         qm_credit_ready,
    output logic         qm_scale_valid,
    output logic [5:0]   qm_scale_device,
    output logic [255:0] qm_scale_data,

    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [4:0]   scan_in,        // chains are stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [4:0]   scan_out
);

    assign scan_out = '0;

    // RESETS
    logic core_reset_n;
    logic tod_reset_n;

    cge_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_sync(core_reset_n)
    );

    cge_reset_sync u_tod_reset_sync (
        .clk       (tod_clk),
        .rst_n_pin (tod_rst_n),
        .scan_mode (scan_mode),
        .rst_n_sync(tod_reset_n)
    );

    // TIME BASE
    logic [31:0] local_time;
    logic        local_time_valid;

    cge_time_base u_time (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .tod_clk         (tod_clk),
        .tod_reset_n     (tod_reset_n),
        .scan_en         (scan_en),
        .tod_time        (tod_time),
        .local_time      (local_time),
        .local_time_valid(local_time_valid)
    );

    assign fab_stamp       = local_time;
    assign fab_stamp_valid = local_time_valid;

    // INIT
    logic       init_busy;
    logic       init_busy_next;
    logic       init_write;
    logic [5:0] init_address;

    cge_init u_init (
        .clk           (core_clk),
        .reset_n       (core_reset_n),
        .init_busy     (init_busy),
        .init_busy_next(init_busy_next),
        .init_write    (init_write),
        .init_address  (init_address)
    );

    // TAP AND STEERING
    logic [4:0]      epoch_shift;
    logic [1:0][3:0] west_valid;
    logic [163:0]    west_data;
    logic [31:0]     west_time;
    logic [3:0]      west_epoch;
    logic [1:0][3:0] east_valid;
    logic [163:0]    east_data;
    logic [31:0]     east_time;
    logic [3:0]      east_epoch;
    logic [2:0]      tap_drops;

    cge_tap u_tap (
        .clk          (core_clk),
        .reset_n      (core_reset_n),
        .scan_en      (scan_en),
        .fab_hdr_valid(fab_hdr_valid),
        .fab_hdr_data (fab_hdr_data),
        .local_time   (local_time),
        .stamp_valid  (local_time_valid),
        .init_busy    (init_busy),
        .epoch_shift  (epoch_shift),
        .west_valid   (west_valid),
        .west_data    (west_data),
        .west_time    (west_time),
        .west_epoch   (west_epoch),
        .east_valid   (east_valid),
        .east_data    (east_data),
        .east_time    (east_time),
        .east_epoch   (east_epoch),
        .tap_drops    (tap_drops)
    );

    // SLICES
    logic [3:0]       grd_valid;
    logic [3:0][5:0]  grd_source;
    logic [3:0][2:0]  grd_group;
    logic [3:0][7:0]  grd_value;
    logic [3:0]       cfg_valid;
    logic             cfg_write;
    logic [7:0]       cfg_addr;
    logic [31:0]      cfg_wdata;
    logic [3:0]       cfg_rvalid;
    logic [3:0][31:0] cfg_rdata;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0][3:0]  slice_scan_out;    // stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */

    cge_slice u_slice0 (
        .core_clk  (core_clk),
        .core_rst_n(core_reset_n),
        .smp_valid (west_valid[0]),
        .smp_data  (west_data),
        .smp_time  (west_time),
        .smp_epoch (west_epoch),
        .grd_valid (grd_valid[0]),
        .grd_source(grd_source[0]),
        .grd_group (grd_group[0]),
        .grd_value (grd_value[0]),
        .cfg_valid (cfg_valid[0]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid(cfg_rvalid[0]),
        .cfg_rdata (cfg_rdata[0]),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (4'd0),
        .scan_out  (slice_scan_out[0])
    );

    cge_slice u_slice1 (
        .core_clk  (core_clk),
        .core_rst_n(core_reset_n),
        .smp_valid (west_valid[1]),
        .smp_data  (west_data),
        .smp_time  (west_time),
        .smp_epoch (west_epoch),
        .grd_valid (grd_valid[1]),
        .grd_source(grd_source[1]),
        .grd_group (grd_group[1]),
        .grd_value (grd_value[1]),
        .cfg_valid (cfg_valid[1]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid(cfg_rvalid[1]),
        .cfg_rdata (cfg_rdata[1]),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (4'd0),
        .scan_out  (slice_scan_out[1])
    );

    cge_slice u_slice2 (
        .core_clk  (core_clk),
        .core_rst_n(core_reset_n),
        .smp_valid (east_valid[0]),
        .smp_data  (east_data),
        .smp_time  (east_time),
        .smp_epoch (east_epoch),
        .grd_valid (grd_valid[2]),
        .grd_source(grd_source[2]),
        .grd_group (grd_group[2]),
        .grd_value (grd_value[2]),
        .cfg_valid (cfg_valid[2]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid(cfg_rvalid[2]),
        .cfg_rdata (cfg_rdata[2]),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (4'd0),
        .scan_out  (slice_scan_out[2])
    );

    cge_slice u_slice3 (
        .core_clk  (core_clk),
        .core_rst_n(core_reset_n),
        .smp_valid (east_valid[1]),
        .smp_data  (east_data),
        .smp_time  (east_time),
        .smp_epoch (east_epoch),
        .grd_valid (grd_valid[3]),
        .grd_source(grd_source[3]),
        .grd_group (grd_group[3]),
        .grd_value (grd_value[3]),
        .cfg_valid (cfg_valid[3]),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rvalid(cfg_rvalid[3]),
        .cfg_rdata (cfg_rdata[3]),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (4'd0),
        .scan_out  (slice_scan_out[3])
    );

    // INCOMING STREAM
    logic         word_valid;
    logic [5:0]   beat_device;
    logic [255:0] word_data;
    logic         request_valid;
    logic         request_write;
    logic [2:0]   request_target;
    logic [7:0]   request_tag;
    logic [7:0]   request_address;
    logic [31:0]  request_data;
    logic         beat_drop;
    logic         response_drop;

    cge_incoming u_incoming (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .fab_cin_valid  (fab_cin_valid),
        .fab_cin_data   (fab_cin_data),
        .init_busy      (init_busy),
        .word_valid     (word_valid),
        .beat_device    (beat_device),
        .word_data      (word_data),
        .request_valid  (request_valid),
        .request_write  (request_write),
        .request_target (request_target),
        .request_tag    (request_tag),
        .request_address(request_address),
        .request_data   (request_data),
        .beat_drop      (beat_drop),
        .response_drop  (response_drop)
    );

    // CONFIGURATION
    logic        response_send;
    logic        response_available;
    logic        response_overdue;
    logic [5:0]  response_device;
    logic [63:0] response_field;
    logic [7:0]  scale_base;
    logic [7:0]  scale_gain;
    logic [7:0]  scale_band;

    cge_config #(
        .LANES(SCALE_LANES)
    ) u_config (
        .clk               (core_clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .request_valid     (request_valid),
        .request_device    (beat_device),
        .request_write     (request_write),
        .request_target    (request_target),
        .request_tag       (request_tag),
        .request_address   (request_address),
        .request_data      (request_data),
        .tap_drops         (tap_drops),
        .beat_drop         (beat_drop),
        .response_drop     (response_drop),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid),
        .cfg_rdata         (cfg_rdata),
        .response_send     (response_send),
        .response_available(response_available),
        .response_overdue  (response_overdue),
        .response_device   (response_device),
        .response_field    (response_field),
        .epoch_shift       (epoch_shift),
        .scale_base        (scale_base),
        .scale_gain        (scale_gain),
        .scale_band        (scale_band)
    );

    // OUTGOING STREAM
    cge_outgoing u_outgoing (
        .clk               (core_clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .qm_credit_valid   (qm_credit_valid),
        .qm_credit_data    (qm_credit_data),
        .qm_credit_ready   (qm_credit_ready),
        .grd_valid         (grd_valid),
        .grd_source        (grd_source),
        .grd_group         (grd_group),
        .grd_value         (grd_value),
        .init_busy_next    (init_busy_next),
        .init_write        (init_write),
        .init_address      (init_address),
        .response_available(response_available),
        .response_overdue  (response_overdue),
        .response_device   (response_device),
        .response_field    (response_field),
        .response_send     (response_send),
        .fab_cout_valid    (fab_cout_valid),
        .fab_cout_data     (fab_cout_data)
    );

    // SCALE TABLE
    cge_scale #(
        .LANES(SCALE_LANES)
    ) u_scale (
        .clk            (core_clk),
        .reset_n        (core_reset_n),
        .scan_en        (scan_en),
        .word_valid     (word_valid),
        .word_sender    (beat_device),
        .word_data      (word_data),
        .scale_base     (scale_base),
        .scale_gain     (scale_gain),
        .scale_band     (scale_band),
        .init_write     (init_write),
        .init_address   (init_address),
        .qm_scale_valid (qm_scale_valid),
        .qm_scale_device(qm_scale_device),
        .qm_scale_data  (qm_scale_data)
    );

endmodule
