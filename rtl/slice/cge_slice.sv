// Congestion engine slice with the delay records and gradients of 512 pairs.
module cge_slice (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic [3:0]   smp_valid,
    input  logic [163:0] smp_data,
    input  logic [31:0]  smp_time,
    input  logic [3:0]   smp_epoch,
    output logic         grd_valid,
    output logic [5:0]   grd_source,
    output logic [2:0]   grd_group,
    output logic [7:0]   grd_value,
    input  logic         cfg_valid,
    input  logic         cfg_write,
    input  logic [7:0]   cfg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  cfg_wdata,       // bits 31:16 write no register
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         cfg_rvalid,
    output logic [31:0]  cfg_rdata,
    input  logic         scan_en,
    input  logic         scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,         // chains are stitched by the flow
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    logic         reset_n_q;
    logic         reset;
    logic [3:0]   sample_valid_q;
    logic [163:0] sample_data_q;
    logic [31:0]  sample_time_q;
    logic [3:0]   sample_epoch_q;
    logic         epoch_half_q;
    logic [1:0]   clear_half_q;
    logic [7:0]   stamp_q;

    logic [7:0]   shift_select;
    logic [7:0]   min_count;
    logic [15:0]  max_delay;
    logic         init_active;
    logic [6:0]   init_row;
    logic [3:0]   lane_accept;
    logic [63:0]  lane_delay;
    logic [3:0]   range_drop;
    logic [27:0]  lane_row;
    logic [127:0] lane_stamp;
    logic [3:0][3:0] lane_present;
    logic [3:0][3:0] lane_dropped;
    logic [3:0]   queue_drop;
    logic [3:0]   head_valid;
    logic [3:0][6:0]  head_row;
    logic [3:0][15:0] head_delay;
    logic [3:0][3:0]  head_epoch;
    logic [31:0]  head_stamp;
    logic [7:0]   head_lane;
    logic [3:0]   bank_busy;
    logic [3:0]   grant;
    logic [3:0]   update_valid;
    logic [27:0]  update_row;
    logic [255:0] update_record;
    logic [63:0]  update_start_before;
    logic [3:0]   update_empty;
    logic [3:0]   update_stale;
    logic         stale_event;

    // RESET
    // The reset from the top is registered once more here. Test mode takes
    // it straight from the pin, as the top's synchronizer does.
    always_ff @(posedge core_clk) begin
        reset_n_q <= core_rst_n;
    end

    assign reset = scan_mode ? !core_rst_n : !reset_n_q;

    // SAMPLE INPUT REGISTER
    always_ff @(posedge core_clk) begin
        if (reset)
            sample_valid_q <= 4'd0;
        else
            sample_valid_q <= smp_valid;
    end

    always_ff @(posedge core_clk) begin
        sample_data_q <= smp_data;
        sample_time_q <= smp_time;
        sample_epoch_q <= smp_epoch;
    end

    // EPOCH HALVES
    // Entering a half clears that half's flag in every row, and reset clears
    // both halves.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            epoch_half_q <= 1'b0;
            clear_half_q <= 2'b11;
        end else begin
            epoch_half_q <= sample_epoch_q[3];
            clear_half_q[0] <= epoch_half_q && !sample_epoch_q[3];
            clear_half_q[1] <= !epoch_half_q && sample_epoch_q[3];
        end
    end

    // QUEUE STAMP
    always_ff @(posedge core_clk) begin
        if (reset)
            stamp_q <= 8'd0;
        else
            stamp_q <= stamp_q + 8'd1;
    end

    // CONFIGURATION
    cge_slice_regs u_regs (
        .clk         (core_clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .cfg_valid   (cfg_valid),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata[15:0]),
        .cfg_rvalid  (cfg_rvalid),
        .cfg_rdata   (cfg_rdata),
        .range_drop  (range_drop),
        .queue_drop  (queue_drop),
        .stale_event (stale_event),
        .shift_select(shift_select),
        .min_count   (min_count),
        .max_delay   (max_delay)
    );

    // INIT
    cge_slice_init u_init (
        .clk        (core_clk),
        .reset      (reset),
        .init_active(init_active),
        .init_row   (init_row)
    );

    // DELAY AND RANGE
    cge_lane_intake u_intake (
        .lane_valid (sample_valid_q),
        .lane_stamp (lane_stamp),
        .sample_time(sample_time_q),
        .max_delay  (max_delay),
        .lane_accept(lane_accept),
        .lane_delay (lane_delay),
        .range_drop (range_drop)
    );

    // BANK QUEUES
    // Source bits 1:0 select the bank, and {group, source[5:2]} is the row.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign lane_stamp[32*lane+:32] = sample_data_q[41*lane+:32];
        assign lane_row[7*lane+:7] = {sample_data_q[41*lane+32+:3], sample_data_q[41*lane+37+:4]};

        for (genvar bank = 0; bank < 4; bank++) begin : g_bank
            assign lane_present[bank][lane] = sample_valid_q[lane] && sample_data_q[41*lane+35+:2] == 2'(bank);
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_queue
        cge_bank_queue u_queue (
            .clk         (core_clk),
            .reset       (reset),
            .scan_en     (scan_en),
            .lane_present(lane_present[bank]),
            .lane_accept (lane_accept),
            .lane_row    (lane_row),
            .lane_delay  (lane_delay),
            .epoch       (sample_epoch_q),
            .stamp       (stamp_q),
            .pop         (grant[bank]),
            .lane_dropped(lane_dropped[bank]),
            .head_valid  (head_valid[bank]),
            .head_row    (head_row[bank]),
            .head_delay  (head_delay[bank]),
            .head_epoch  (head_epoch[bank]),
            .head_stamp  (head_stamp[8*bank+:8]),
            .head_lane   (head_lane[2*bank+:2])
        );
    end

    assign queue_drop = lane_dropped[0] | lane_dropped[1] | lane_dropped[2] | lane_dropped[3];

    // DISPATCH
    cge_dispatch u_dispatch (
        .head_valid (head_valid),
        .head_stamp (head_stamp),
        .head_lane  (head_lane),
        .bank_busy  (bank_busy),
        .init_active(init_active),
        .grant      (grant)
    );

    // BANK PIPES
    for (genvar bank = 0; bank < 4; bank++) begin : g_pipe
        cge_bank_pipe u_pipe (
            .clk                (core_clk),
            .reset              (reset),
            .scan_en            (scan_en),
            .dispatch           (grant[bank]),
            .dispatch_row       (head_row[bank]),
            .dispatch_delay     (head_delay[bank]),
            .dispatch_epoch     (head_epoch[bank]),
            .shift_select       (shift_select),
            .init_active        (init_active),
            .init_row           (init_row),
            .clear_half         (clear_half_q),
            .bank_busy          (bank_busy[bank]),
            .update_valid       (update_valid[bank]),
            .update_row         (update_row[7*bank+:7]),
            .update_record      (update_record[64*bank+:64]),
            .update_start_before(update_start_before[16*bank+:16]),
            .update_empty       (update_empty[bank]),
            .update_stale       (update_stale[bank])
        );
    end

    // GRADIENT
    cge_gradient u_gradient (
        .clk                (core_clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .min_count          (min_count),
        .update_valid       (update_valid),
        .update_row         (update_row),
        .update_record      (update_record),
        .update_start_before(update_start_before),
        .update_empty       (update_empty),
        .update_stale       (update_stale),
        .grd_valid          (grd_valid),
        .grd_source         (grd_source),
        .grd_group          (grd_group),
        .grd_value          (grd_value),
        .stale_event        (stale_event)
    );

    assign scan_out = 4'd0;

endmodule
