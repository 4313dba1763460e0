// Reset synchronizer with a test-mode bypass.
module cge_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,   // asynchronous at the pin
    input  logic scan_mode,
    output logic rst_n_sync
);

    logic stage1_q;
    logic stage2_q;

    // No ASAP7 scan flop has an asynchronous reset, so assertion also waits
    // for two clock edges. The clock must run during reset.
    always_ff @(posedge clk) begin
        stage1_q <= rst_n_pin;
        stage2_q <= stage1_q;
    end

    // In test mode the tester drives reset directly
    assign rst_n_sync = scan_mode ? rst_n_pin : stage2_q;

endmodule
