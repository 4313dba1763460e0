// Scan shift through every chain of one level's netlist.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
    localparam int CHAINS = 5;
`else
    localparam int CHAINS = 4;
`endif
    localparam int MAX_CYCLES = 1 << 15;
    localparam realtime PERIOD = 10.0;

    logic              clk = 1'b0;
    logic              scan_en;
    logic              scan_mode;
    logic [CHAINS-1:0] scan_in;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    // DESIGN
    // Functional inputs are left unknown, so that any path from them into a
    // chain shows up as an X at scan_out.
`ifdef TOP_LEVEL
    cge_top dut (
        .core_clk       (clk),
        .core_rst_n     (1'b1),
        .tod_clk        (clk),
        .tod_rst_n      (1'b1),
        .tod_time       ('x),
        .fab_hdr_valid  ('x),
        .fab_hdr_data   ('x),
        .fab_stamp      (),
        .fab_stamp_valid(),
        .fab_cin_valid  (1'bx),
        .fab_cin_data   ('x),
        .fab_cout_valid (),
        .fab_cout_data  (),
        .qm_credit_valid(1'bx),
        .qm_credit_data ('x),
        .qm_credit_ready(),
        .qm_scale_valid (),
        .qm_scale_device(),
        .qm_scale_data  (),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );
`else
    cge_slice dut (
        .core_clk  (clk),
        .core_rst_n(1'b1),
        .smp_valid ('x),
        .smp_data  ('x),
        .smp_time  ('x),
        .smp_epoch ('x),
        .grd_valid (),
        .grd_source(),
        .grd_group (),
        .grd_value (),
        .cfg_valid (1'bx),
        .cfg_write (1'bx),
        .cfg_addr  ('x),
        .cfg_wdata ('x),
        .cfg_rvalid(),
        .cfg_rdata (),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    // CHAINS
    int length [CHAINS];
    bit invert [CHAINS];
    int cycles;
    logic [CHAINS-1:0] sent [MAX_CYCLES];

    int checked    [CHAINS];
    int mismatches [CHAINS];
    int unknown    [CHAINS];
    int first_known[CHAINS];
    int failures;
    int seed;
    int only;

    initial begin
        int chains;
        if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
            $display("FAIL expected +chains=%0d", CHAINS);
            $finish;
        end
        // A view of one chain drives only that chain's scan_out
        if (!$value$plusargs("chain=%d", only))
            only = -1;
        if (only >= CHAINS) begin
            $display("FAIL no chain %0d at this level", only);
            $finish;
        end
        cycles = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int stages;
            int inverted;
            if (!$value$plusargs($sformatf("length%0d=%%d", c), stages)
                    || !$value$plusargs($sformatf("invert%0d=%%d", c), inverted)
                    || stages < 1) begin
                $display("FAIL no traced length or polarity for chain %0d", c);
                $finish;
            end
            length[c] = stages;
            invert[c] = inverted[0];
            if (only >= 0 && c != only)
                length[c] = 0;
            else if (2 * length[c] + 16 > cycles)
                cycles = 2 * length[c] + 16;
            checked[c] = 0;
            mismatches[c] = 0;
            unknown[c] = 0;
            first_known[c] = -1;
        end
        if (cycles >= MAX_CYCLES) begin
            $display("FAIL %0d shifts needed, more than the bench holds", cycles);
            $finish;
        end

        seed = 32'h5ca9_0001;
        for (int t = 0; t < cycles; t++)
            sent[t] = $random(seed);

        // SHIFT
        // Inputs change and outputs are sampled at the falling edge.
        scan_en = 1'b1;
        scan_mode = 1'b1;
        scan_in = sent[0];
        for (int s = 1; s <= cycles; s++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] == 0)
                    continue;
                if (first_known[c] < 0 && !$isunknown(scan_out[c]))
                    first_known[c] = s;
                if (s >= length[c]) begin
                    logic expected;
                    expected = sent[s - length[c]][c] ^ invert[c];
                    checked[c]++;
                    if ($isunknown(scan_out[c])) begin
                        if (unknown[c] == 0)
                            $display("chain %0d: scan_out is %b after %0d shifts", c, scan_out[c], s);
                        unknown[c]++;
                    end else if (scan_out[c] !== expected) begin
                        if (mismatches[c] < 3)
                            $display("chain %0d: scan_out %b after %0d shifts, expected %b (bit %0d in)",
                                     c, scan_out[c], s, expected, s - length[c]);
                        mismatches[c]++;
                    end
                end
            end
            if (s < cycles)
                scan_in = sent[s];
        end

        // RESULT
        failures = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] == 0)
                continue;
            $display("chain %0d: %0d stages, %0s, %0d bits checked, %0d mismatches, %0d unknown, first known output after %0d shifts",
                     c, length[c], invert[c] ? "inverting" : "non-inverting", checked[c],
                     mismatches[c], unknown[c], first_known[c]);
            if (mismatches[c] != 0 || unknown[c] != 0 || checked[c] < length[c] + 16)
                failures++;
        end
        if (failures == 0 && only >= 0)
            $display("PASS scan shift, chain %0d, %0d shifts", only, cycles);
        else if (failures == 0)
            $display("PASS scan shift, every chain, %0d shifts", cycles);
        else
            $display("FAIL scan shift, %0d chains", failures);
        $finish;
    end

endmodule
