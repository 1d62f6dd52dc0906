module pis_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // clock gates
  // Each clock pin draws its energy on every edge, so a port's clock runs only in the cycles
  // that access it. The enables are the macro's own enable nets.
  logic write_clk;
  logic read_clk;

  pis_clock_gate u_write_gate (
    .clk_in      (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .clk_out     (write_clk)
  );

  pis_clock_gate u_read_gate (
    .clk_in      (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .clk_out     (read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
