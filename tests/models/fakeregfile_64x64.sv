// -----------------------------------------------------------------------------
// fakeregfile_64x64.sv: behavioural model of the 64x64 macro
// -----------------------------------------------------------------------------

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // A read of the address written on the same edge returns the inverse of the
  // old word, so that any use of it is caught. Both clocks are one clock here.
  always_ff @(posedge rclk)
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= ~memory[raddr_in];
      else
        rdata_out <= memory[raddr_in];
    end

  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);

endmodule
