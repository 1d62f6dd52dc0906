`timescale 1ns/100fs

module galjoen_pis_tb;

  realtime pix_period = 1.042;
  realtime fab_period = 2.5;
  realtime pix_design_period = 1.042;
  realtime fab_design_period = 2.5;

  logic pix_clk = 0;
  logic fab_clk = 0;
  logic pix_rst_n = 1;
  logic fab_rst_n = 1;

  logic quad_tvalid = 0;
  logic quad_tready;
  logic [431:0] quad_tdata = '0;

  logic rfw_valid;
  logic [3:0] rfw_slot;
  logic rfw_half;
  logic [11:0] rfw_reg;
  logic [511:0] rfw_data;
  logic [3:0] rf_busy = 4'b0000;

  logic wc_valid;
  logic wc_ready = 1;
  logic [3:0] wc_slot;
  logic [3:0] wc_quads;
  logic [255:0] wc_mask;
  logic [95:0] wc_sample;

  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  galjoen_pis dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .quad_tvalid(quad_tvalid),
    .quad_tready(quad_tready),
    .quad_tdata(quad_tdata),
    .rfw_valid(rfw_valid),
    .rfw_slot(rfw_slot),
    .rfw_half(rfw_half),
    .rfw_reg(rfw_reg),
    .rfw_data(rfw_data),
    .rf_busy(rf_busy),
    .wc_valid(wc_valid),
    .wc_ready(wc_ready),
    .wc_slot(wc_slot),
    .wc_quads(wc_quads),
    .wc_mask(wc_mask),
    .wc_sample(wc_sample),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // verdict

  string test_name = "";
  int errors = 0;
  int watchdog_cycles = 20000;
  int error_lines = 40;

  task automatic fail(string text);
    errors++;
    if (errors <= error_lines) $display("ERROR %s, pix cycle %0d, fab cycle %0d: %s", test_name, pix_cycle, fab_cycle, text);
  endtask

  task automatic bench_fault(string text);
    fail({"bench: ", text});
  endtask

  `include "pis_tb_arith.svh"
  `include "pis_tb_model.svh"
  `include "pis_tb_drivers.svh"
  `include "pis_tb_tests.svh"

  task automatic end_run();
    $display("%s: %0d quads (%0d cycles stalled), %0d waves, %0d repairs, %0d writes, %0d messages, %0d lanes",
             test_name, count_quads, stalled_cycles, count_waves, count_repairs, count_writes, count_messages,
             count_lane_checks);
    $display("%s: %0d busy checks, %0d AHB transfers (%0d ERROR), %0d configuration checks, %0d reset checks, %0d X checks",
             test_name, count_busy_checks, count_ahb, count_ahb_errors, count_config_checks, count_reset_checks,
             count_x_checks);
    $display("%s: %0d IDLE reads judged, %0d of them due at 1", test_name, count_idle_checks, count_idle_ones);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $error("%s failed", test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    pix_design_period = pix_period;
    fab_design_period = fab_period;
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_lines=%d", error_lines));
    if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 32'h9E37_79B9 + 1;
    fork
      forever #(pix_period / 2) pix_clk = !pix_clk;
      begin
        #(0.37);
        forever #(fab_period / 2) fab_clk = !fab_clk;
      end
    join_none
  end

  // Each period changes at a falling edge of its clock, after the monitor and away from the
  // drivers, which act a fixed fraction of the period after the rising edge.
  task automatic set_clock_periods(realtime pix, realtime fab);
    @(negedge pix_clk);
    pix_period = pix;
    @(negedge fab_clk);
    fab_period = fab;
  endtask

  // one process a run, so that each is compiled on its own
  string runs [12] = '{"smoke", "arith", "pix_reset", "fab_reset", "config", "repair", "backpressure", "busy",
                       "workload", "center_stream", "ahb", "short_waves"};

  initial begin
    bit known;
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    known = 0;
    foreach (runs[i]) if (runs[i] == test_name) known = 1;
    if (!known) begin
      fail($sformatf("no run named %s", test_name));
      end_run();
    end
  end

  initial begin #0.01; if (test_name == "smoke") begin test_smoke(); end_run(); end end
  initial begin #0.01; if (test_name == "arith") begin test_arith(); end_run(); end end
  initial begin #0.01; if (test_name == "pix_reset") begin test_pix_reset(); end_run(); end end
  initial begin #0.01; if (test_name == "fab_reset") begin test_fab_reset(); end_run(); end end
  initial begin #0.01; if (test_name == "config") begin test_config(); end_run(); end end
  initial begin #0.01; if (test_name == "repair") begin test_repair(); end_run(); end end
  initial begin #0.01; if (test_name == "backpressure") begin test_backpressure(); end_run(); end end
  initial begin #0.01; if (test_name == "busy") begin test_busy(); end_run(); end end
  initial begin #0.01; if (test_name == "workload") begin test_workload(); end_run(); end end
  initial begin #0.01; if (test_name == "center_stream") begin test_center_stream(); end_run(); end end
  initial begin #0.01; if (test_name == "ahb") begin test_ahb(); end_run(); end end
  initial begin #0.01; if (test_name == "short_waves") begin test_short_waves(); end_run(); end end

  always @(posedge pix_clk) begin
    if (pix_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles, %0d waves outstanding, %0d quads queued", pix_cycle,
                     wave_next - wave_done_next, quad_fifo.size()));
      end_run();
    end
  end

endmodule
