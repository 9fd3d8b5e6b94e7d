// ==========================================================================
// fakeregfile_64x64.v : behavioural model of the 64x64 register file
// ==========================================================================

module fakeregfile_64x64 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  parameter BITS       = 64;
  parameter WORD_DEPTH = 64;
  parameter ADDR_WIDTH = 6;

  output reg [BITS-1:0]       rdata_out;
  input      [ADDR_WIDTH-1:0] raddr_in;
  input                       ren_in;
  input      [BITS-1:0]       wdata_in;
  input      [ADDR_WIDTH-1:0] waddr_in;
  input                       wen_in;
  input      [BITS-1:0]       wmask_in;
  input                       rclk;
  input                       wclk;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Registered read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
