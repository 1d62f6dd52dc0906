module tb_pis_wrappers;

  localparam int PERIOD = 909;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_n;
  logic d = 1'b0;
  logic q;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  pis_reset_sync u_reset (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .rst_out_n (rst_n)
  );

  pis_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  pis_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_out     (gated_clk)
  );

  // 909 ps from half periods of 454 and 455 ps, since the timescale is 1 ps
  always begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD - PERIOD / 2) clk = 1'b0;
  end

  int errors = 0;
  int pulses = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  always @(posedge gated_clk) begin
    pulses++;
  end

  // a gated clock high while the input clock is low is a glitch
  always @(gated_clk) begin
    if (gated_clk === 1'b1 && clk !== 1'b1) begin
      fail("gated clock high while the clock is low");
    end
  end

  task automatic expect_pulses(input int count, input string what);
    if (pulses != count) begin
      fail($sformatf("%s: %0d gated edges, expected %0d", what, pulses, count));
    end
  endtask

  initial begin
    // reset synchronizer: asynchronous assertion, release on the second edge
    repeat (3) @(posedge clk);
    #1;
    if (rst_n !== 1'b0) begin
      fail("reset output not low in reset");
    end
    @(negedge clk);
    rst_in_n = 1'b1;
    @(posedge clk);
    #1;
    if (rst_n !== 1'b0) begin
      fail("reset released on the first edge");
    end
    @(posedge clk);
    #1;
    if (rst_n !== 1'b1) begin
      fail("reset not released on the second edge");
    end
    #(PERIOD / 4);
    rst_in_n = 1'b0;
    #1;
    if (rst_n !== 1'b0) begin
      fail("reset output did not fall at once");
    end
    @(negedge clk);
    rst_in_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    // synchronizer: two edges of latency, cleared by its reset
    @(negedge clk);
    d = 1'b1;
    @(posedge clk);
    #1;
    if (q !== 1'b0) begin
      fail("synchronizer passed its input after one edge");
    end
    @(posedge clk);
    #1;
    if (q !== 1'b1) begin
      fail("synchronizer output not high after two edges");
    end
    rst_in_n = 1'b0;
    @(posedge clk);
    #1;
    if (q !== 1'b0) begin
      fail("synchronizer not cleared by its reset");
    end
    rst_in_n = 1'b1;
    @(negedge clk);
    d = 1'b0;
    repeat (3) @(posedge clk);

    // clock gate: enable, test enable, and no glitch from an enable that changes while the clock is high
    pulses = 0;
    repeat (3) @(posedge clk);
    #1;
    expect_pulses(0, "disabled");
    @(negedge clk);
    enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    expect_pulses(4, "enabled");
    @(negedge clk);
    enable = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    expect_pulses(4, "disabled again");
    @(negedge clk);
    test_enable = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    expect_pulses(6, "test enable");
    @(negedge clk);
    test_enable = 1'b0;
    @(posedge clk);
    #(PERIOD / 8);
    enable = 1'b1;
    #(PERIOD / 8);
    enable = 1'b0;
    @(negedge clk);
    @(posedge clk);
    #1;
    expect_pulses(6, "enable pulse while the clock is high");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
