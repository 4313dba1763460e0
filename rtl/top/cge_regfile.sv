// Register file macro with a bypass for a read that meets a write.
module cge_regfile #(
    parameter bit BYPASS = 1'b1
) (
    input  logic        clk,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,       // cycle after the read
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask
);

    logic [63:0] macro_data;

    fakeregfile_64x64 u_macro (
        .rdata_out(macro_data),
        .raddr_in (read_address),
        .ren_in   (read_enable),
        .rclk     (clk),
        .waddr_in (write_address),
        .wen_in   (write_enable),
        .wclk     (clk),
        .wdata_in (write_data),
        .wmask_in (write_mask)
    );

    // The macro does not define read data on a same-address collision, so the
    // written bits are taken from a registered copy of the write port. This
    // variant also returns zero in a cycle that follows no read, which costs
    // nothing in the select and spares the user a gate per bit.
    if (BYPASS) begin : g_bypass
        logic        collision;
        logic [63:0] macro_select_q;
        logic [63:0] bypass_select_q;
        logic [63:0] bypass_data_q;

        assign collision = read_enable && write_enable && read_address == write_address;

        always_ff @(posedge clk) begin
            macro_select_q  <= {64{read_enable}} & ~({64{collision}} & write_mask);
            bypass_select_q <= {64{collision}} & write_mask;
            bypass_data_q   <= write_data;
        end

        assign read_data = (macro_data & macro_select_q) | (bypass_data_q & bypass_select_q);
    end else begin : g_direct
        assign read_data = macro_data;
    end

endmodule
