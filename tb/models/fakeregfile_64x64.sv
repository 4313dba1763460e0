// Behavioural model of the 64x64 register file macro for the project's own runs.
module fakeregfile_64x64 (
    output logic [63:0] rdata_out,
    input  logic [5:0]  raddr_in,
    input  logic        ren_in,
    input  logic        rclk,
    input  logic [5:0]  waddr_in,
    input  logic        wen_in,
    input  logic        wclk,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    logic [63:0] memory [64];

    // The macro leaves read data undefined when a read meets a write on one
    // address, so the model returns the inverse of the written bits there.
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in)
                rdata_out <= (memory[raddr_in] & ~wmask_in) | (~wdata_in & wmask_in);
            else
                rdata_out <= memory[raddr_in];
        end
    end

    always_ff @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
