module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input [6:0] raddr_in,
  input ren_in,
  input rclk,
  input [6:0] waddr_in,
  input wen_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input wclk
);

  reg [63:0] memory [0:127];

  // both ports update on the same edge, so a read of the row being written sees the old word
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
