// register-file macro for the formal runs: the harness gives the word that a read returns, and
// rdata_out holds between reads, as in the simulation model
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] data;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= data;
    end
  end

endmodule
