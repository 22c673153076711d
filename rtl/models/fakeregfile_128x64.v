// =============================================================================
// fakeregfile_128x64.v : behavioural model of the 128x64 1R1W macro
// =============================================================================

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        wclk
);

  reg [63:0] memory [0:127];

  // Write port. A wmask_in bit high writes that data bit.
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

  // Read port. rdata_out holds while ren_in is low, and a read of the word
  // written at the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
