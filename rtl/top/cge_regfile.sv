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
    // written bits are taken from a registered copy of the write port. The
    // address compare runs in the data cycle, beside the macro's own access
    // time, to keep it off the slot decision. A cycle that follows no read
    // returns zero.
    if (BYPASS) begin : g_bypass
        logic        read_enable_q;
        logic [5:0]  read_address_q;
        logic        write_enable_q;
        logic [5:0]  write_address_q;
        logic [63:0] write_mask_q;
        logic [63:0] write_data_q;
        logic        collision;
        logic [63:0] bypass_select;

        always_ff @(posedge clk) begin
            read_enable_q   <= read_enable;
            read_address_q  <= read_address;
            write_enable_q  <= write_enable;
            write_address_q <= write_address;
            write_mask_q    <= write_mask;
            write_data_q    <= write_data;
        end

        assign collision     = read_enable_q && write_enable_q && read_address_q == write_address_q;
        assign bypass_select = {64{collision}} & write_mask_q;
        assign read_data     = {64{read_enable_q}} & ((macro_data & ~bypass_select) | (write_data_q & bypass_select));
    end else begin : g_direct
        assign read_data = macro_data;
    end

endmodule
