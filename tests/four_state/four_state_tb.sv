// Four-state start-up of either level, from registers that hold no value.
`timescale 1ps/100fs

module four_state_tb;

    localparam realtime CORE_HALF     = 444.4;
    localparam realtime TOD_HALF      = 2000.0;
    localparam int      RESET_CYCLES  = 20;    // over four time clock cycles
    localparam int      SYNC_CYCLES   = 2;     // top reset synchronizer
    localparam int      INIT_CYCLES   = 136;
    localparam int      RUN_CYCLES    = 1200;  // after init
    localparam int      LOW_IN_RESET  = 3;     // outputs low within three cycles of reset

    logic core_clk = 1'b0;
    logic tod_clk  = 1'b0;
    logic core_rst_n;
    logic tod_rst_n;

    always #(CORE_HALF) core_clk = ~core_clk;

    // The time clock is asynchronous to the core clock
    initial begin
        #(1234.5);
        forever #(TOD_HALF) tod_clk = ~tod_clk;
    end

    // DESIGN
    // Data that travels with a valid is unknown while the valid is low. Local
    // time and the epoch reach a slice every cycle, and time of day is always
    // driven, so those are known.
`ifdef TOP_LEVEL
    localparam int CONTROLS = 17;

    logic [47:0]  tod_time = 48'h0001_2345_6780;
    logic [31:0]  fab_stamp;
    logic         fab_stamp_valid;
    logic         fab_cout_valid;
    logic [329:0] fab_cout_data;
    logic         qm_credit_ready;
    logic         qm_scale_valid;
    logic [5:0]   qm_scale_device;
    logic [255:0] qm_scale_data;
    logic [4:0]   scan_out;

    always @(posedge tod_clk)
        tod_time <= tod_time + 48'd4;

    cge_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .tod_clk        (tod_clk),
        .tod_rst_n      (tod_rst_n),
        .tod_time       (tod_time),
        .fab_hdr_valid  (4'd0),
        .fab_hdr_data   ({192{1'bx}}),
        .fab_stamp      (fab_stamp),
        .fab_stamp_valid(fab_stamp_valid),
        .fab_cin_valid  (1'b0),
        .fab_cin_data   ({330{1'bx}}),
        .fab_cout_valid (fab_cout_valid),
        .fab_cout_data  (fab_cout_data),
        .qm_credit_valid(1'b0),
        .qm_credit_data ({64{1'bx}}),
        .qm_credit_ready(qm_credit_ready),
        .qm_scale_valid (qm_scale_valid),
        .qm_scale_device(qm_scale_device),
        .qm_scale_data  (qm_scale_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (5'bx),
        .scan_out       (scan_out)
    );

    // CONTROL OUTPUTS
    // The slices' own control outputs are read at their ports inside the top.
    wire [CONTROLS-1:0] controls = {
        fab_stamp_valid, fab_cout_valid, qm_credit_ready, qm_scale_valid, scan_out,
        dut.u_slice0.grd_valid, dut.u_slice0.cfg_rvalid,
        dut.u_slice1.grd_valid, dut.u_slice1.cfg_rvalid,
        dut.u_slice2.grd_valid, dut.u_slice2.cfg_rvalid,
        dut.u_slice3.grd_valid, dut.u_slice3.cfg_rvalid
    };
    string names [CONTROLS] = '{
        "fab_stamp_valid", "fab_cout_valid", "qm_credit_ready", "qm_scale_valid",
        "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]",
        "u_slice0.grd_valid", "u_slice0.cfg_rvalid", "u_slice1.grd_valid", "u_slice1.cfg_rvalid",
        "u_slice2.grd_valid", "u_slice2.cfg_rvalid", "u_slice3.grd_valid", "u_slice3.cfg_rvalid"
    };
    // Outputs that interface.rst holds low from the third cycle of a core reset
    wire [CONTROLS-1:0] low_in_reset = {4'b1111, 13'd0};
`else
    localparam int CONTROLS = 6;

    logic [31:0] smp_time = 32'h0000_0000;
    logic        grd_valid;
    logic [5:0]  grd_source;
    logic [2:0]  grd_group;
    logic [7:0]  grd_value;
    logic        cfg_rvalid;
    logic [31:0] cfg_rdata;
    logic [3:0]  scan_out;

    always @(posedge core_clk)
        smp_time <= smp_time + 32'd1;

    cge_slice dut (
        .core_clk  (core_clk),
        .core_rst_n(core_rst_n),
        .smp_valid (4'd0),
        .smp_data  ({164{1'bx}}),
        .smp_time  (smp_time),
        .smp_epoch (smp_time[19:16]),
        .grd_valid (grd_valid),
        .grd_source(grd_source),
        .grd_group (grd_group),
        .grd_value (grd_value),
        .cfg_valid (1'b0),
        .cfg_write (1'bx),
        .cfg_addr  (8'bx),
        .cfg_wdata (32'bx),
        .cfg_rvalid(cfg_rvalid),
        .cfg_rdata (cfg_rdata),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .scan_in   (4'bx),
        .scan_out  (scan_out)
    );

    // CONTROL OUTPUTS
    wire [CONTROLS-1:0] controls = {grd_valid, cfg_rvalid, scan_out};
    string names [CONTROLS] = '{
        "grd_valid", "cfg_rvalid", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"
    };
    wire [CONTROLS-1:0] low_in_reset = '0;
`endif

    // SEQUENCE AND CHECKS
    // Inputs change and outputs are sampled at the falling core clock edge.
    int unknown_after_init [CONTROLS];
    int unknown_in_init    [CONTROLS];
    int high_in_reset      [CONTROLS];
    int first_high         [CONTROLS];
    int failures;

    task automatic sample(input string phase, input int cycle);
        for (int i = 0; i < CONTROLS; i++) begin
            int bit_index;
            bit_index = CONTROLS - 1 - i;
            if (phase == "reset") begin
                if (cycle >= LOW_IN_RESET && low_in_reset[bit_index] && controls[bit_index] !== 1'b0) begin
                    if (high_in_reset[i] == 0)
                        $display("%s is %b in reset cycle %0d", names[i], controls[bit_index], cycle);
                    high_in_reset[i]++;
                end
            end else begin
                if ($isunknown(controls[bit_index]) && phase == "init") begin
                    unknown_in_init[i]++;
                end else if ($isunknown(controls[bit_index])) begin
                    if (unknown_after_init[i] == 0)
                        $display("%s is %b %0d cycles after reset release", names[i], controls[bit_index], cycle);
                    unknown_after_init[i]++;
                end else if (controls[bit_index] === 1'b1 && first_high[i] < 0) begin
                    first_high[i] = cycle;
                end
            end
        end
    endtask

    initial begin
        for (int i = 0; i < CONTROLS; i++) begin
            unknown_after_init[i] = 0;
            unknown_in_init[i] = 0;
            high_in_reset[i] = 0;
            first_high[i] = -1;
        end

        core_rst_n = 1'b0;
        tod_rst_n = 1'b0;
        for (int cycle = 1; cycle <= RESET_CYCLES; cycle++) begin
            @(negedge core_clk);
            sample("reset", cycle);
        end

        core_rst_n = 1'b1;
        tod_rst_n = 1'b1;

        for (int cycle = 1; cycle <= SYNC_CYCLES + INIT_CYCLES; cycle++) begin
            @(negedge core_clk);
            sample("init", cycle);
        end
        for (int cycle = SYNC_CYCLES + INIT_CYCLES + 1; cycle <= SYNC_CYCLES + INIT_CYCLES + RUN_CYCLES; cycle++) begin
            @(negedge core_clk);
            sample("run", cycle);
        end

        // RESULT
        failures = 0;
        for (int i = 0; i < CONTROLS; i++) begin
            string high;
            string reset;
            high = "never high";
            if (first_high[i] >= 0)
                high = $sformatf("first high %0d cycles after reset release", first_high[i]);
            reset = "";
            if (low_in_reset[CONTROLS - 1 - i])
                reset = $sformatf(", not low in %0d reset cycles", high_in_reset[i]);
            $display("%-20s unknown in %0d of %0d cycles after init (%0d during init), %0s%0s",
                     names[i], unknown_after_init[i], RUN_CYCLES, unknown_in_init[i], high, reset);
            if (unknown_after_init[i] != 0 || high_in_reset[i] != 0)
                failures++;
        end
        if (failures == 0)
            $display("PASS four-state start-up, %0d control outputs known for %0d cycles after init",
                     CONTROLS, RUN_CYCLES);
        else
            $display("FAIL four-state start-up, %0d of %0d control outputs", failures, CONTROLS);
        $finish;
    end

endmodule
