// Clock gate around the kit's integrated clock-gating cell.
module cge_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset_active,  // open while the synchronized reset is asserted
    input  logic scan_en,       // test enable, open during shift
    output logic gated_clk
);

    // Registers behind the gate take their synchronous reset only if the gate
    // is open during reset, so reset forces the enable.
    ICGx2_ASAP7_75t_L u_icg (
        .CLK (clk),
        .ENA (enable | reset_active),
        .SE  (scan_en),
        .GCLK(gated_clk)
    );

endmodule
