module tb_pis_ahb;

  localparam int FAB_PERIOD = 2500;

  localparam logic [31:0] ID_VALUE = 32'h5049_5303;
  localparam logic [31:0] SAMPLE_POS0_RESET = 32'hBD15_3FD1;
  localparam logic [31:0] SAMPLE_POS1_RESET = 32'h9773_F95B;
  localparam logic [31:0] PRIORITY_RESET = 32'h00FA_C688;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_ERROR = 12'h008;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h00C;
  localparam logic [11:0] ADDRESS_SAMPLE_POS0 = 12'h010;
  localparam logic [11:0] ADDRESS_SAMPLE_POS1 = 12'h014;
  localparam logic [11:0] ADDRESS_PRIORITY = 12'h018;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h01C;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  typedef struct {
    logic        select;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
    int          waits;
    int          tag;
  } transfer_t;

  logic        fab_clk = 1'b0;
  logic        fab_rst_in_n = 1'b0;
  logic        fab_rst_n;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [63:0] sample_pos;
  logic [23:0] priority_order;
  logic        force_center;
  logic        commit;
  logic        commit_pending = 1'b0;
  logic        config_valid = 1'b0;
  logic        idle = 1'b0;
  logic [2:0]  error = 3'd0;
  logic [2:0]  error_clear;

  pis_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_in_n),
    .rst_out_n (fab_rst_n)
  );

  pis_ahb dut (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .sample_pos     (sample_pos),
    .priority_order (priority_order),
    .force_center   (force_center),
    .commit         (commit),
    .commit_pending (commit_pending),
    .config_valid   (config_valid),
    .idle           (idle),
    .error          (error),
    .error_clear    (error_clear)
  );

  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  int errors = 0;
  int checks = 0;
  logic trace = 1'b0;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // random numbers, the same in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // bus: the data phase owner drives hready
  logic data_owner = 1'b0;
  logic other_ready = 1'b1;

  assign ahb_hready = data_owner ? ahb_hreadyout : other_ready;

  // values just before each edge
  logic        hready_edge = 1'b1;
  logic        hreadyout_edge = 1'b1;
  logic        hresp_edge = 1'b0;
  logic [31:0] hrdata_edge = 32'd0;
  logic        commit_edge = 1'b0;
  logic [2:0]  error_clear_edge = 3'd0;
  logic [31:0] status_edge = 32'd0;
  logic [31:0] error_register_edge = 32'd0;
  logic        reset_edge = 1'b0;

  always @(posedge fab_clk) begin
    hready_edge <= ahb_hready;
    hreadyout_edge <= ahb_hreadyout;
    hresp_edge <= ahb_hresp;
    hrdata_edge <= ahb_hrdata;
    commit_edge <= commit;
    error_clear_edge <= error_clear;
    status_edge <= {29'd0, idle, config_valid, commit_pending || commit};
    error_register_edge <= {29'd0, error};
    reset_edge <= fab_rst_n;
  end

  // the capture side of the crossing, reduced to its pending flag
  always @(posedge fab_clk) begin
    if (commit) begin
      commit_pending <= 1'b1;
    end
  end

  // reference registers
  logic [31:0] model_sample_pos0 = SAMPLE_POS0_RESET;
  logic [31:0] model_sample_pos1 = SAMPLE_POS1_RESET;
  logic [31:0] model_priority = PRIORITY_RESET;
  logic [31:0] model_control = 32'd0;
  int          expected_commits = 0;
  int          expected_clears = 0;
  int          seen_commits = 0;
  int          seen_clears = 0;
  int          idle_reads = 0;

  logic model_reset = 1'b0;

  always @(negedge fab_rst_n) begin
    model_reset = 1'b1;
  end

  always @(posedge fab_clk) begin
    if (commit) begin
      seen_commits++;
    end
    if (error_clear != 3'd0) begin
      seen_clears++;
    end
  end

  function automatic logic legal_access(input transfer_t t);
    logic mapped;
    mapped = t.address[11:5] == 7'd0 && t.address[1:0] == 2'd0;
    return mapped && t.size == 3'd2 && !(t.write && t.address[4:3] == 2'd0);
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case (address)
      ADDRESS_ID: return ID_VALUE;
      ADDRESS_SAMPLE_POS0: return model_sample_pos0;
      ADDRESS_SAMPLE_POS1: return model_sample_pos1;
      ADDRESS_PRIORITY: return model_priority;
      ADDRESS_CONTROL: return model_control;
      default: return 32'd0;
    endcase
  endfunction

  // master: one address phase and one data phase in flight
  transfer_t script[$];
  transfer_t address_phase;
  transfer_t data_phase;
  logic      address_valid = 1'b0;
  logic      data_valid = 1'b0;
  int        data_cycles = 0;
  int        wait_count = 0;
  logic      data_caught = 1'b0;
  logic      next_caught = 1'b0;
  logic      address_caught = 1'b0;
  logic      error_first_seen = 1'b0;
  logic [31:0] read_expected = 32'd0;

  // the data phase in progress when the reset is asserted, which is the next one if the master
  // has not yet moved on after an edge that ended the last

  always @(negedge fab_rst_n) begin
    if (fab_clk && hready_edge) begin
      next_caught = 1'b1;
    end else begin
      data_caught = data_valid;
    end
  end

  task automatic finish_data_phase();
    logic ours;
    logic expect_error;
    ours = data_phase.select && data_phase.trans[1];
    if (!data_phase.select) begin
      return;
    end
    checks++;
    if (!ours) begin
      if (hresp_edge || (data_cycles != 1 && !data_caught && !address_caught)) begin
        fail($sformatf("tag %0d: IDLE or BUSY got resp %b after %0d cycles", data_phase.tag, hresp_edge, data_cycles));
      end
      return;
    end
    expect_error = data_caught || address_caught || !legal_access(data_phase);
    if (expect_error) begin
      if (!hresp_edge || !error_first_seen) begin
        fail($sformatf("tag %0d address %h write %b size %0d trans %0d caught %b%b: expected the two-cycle ERROR, resp %b first cycle %b",
                       data_phase.tag, data_phase.address, data_phase.write, data_phase.size, data_phase.trans, data_caught, address_caught, hresp_edge, error_first_seen));
      end
      return;
    end
    if (hresp_edge || data_cycles != 1) begin
      fail($sformatf("tag %0d address %h: expected zero-wait OKAY, resp %b after %0d cycles",
                     data_phase.tag, data_phase.address, hresp_edge, data_cycles));
    end
    if (data_phase.write) begin
      case (data_phase.address)
        ADDRESS_SAMPLE_POS0: model_sample_pos0 = data_phase.data;
        ADDRESS_SAMPLE_POS1: model_sample_pos1 = data_phase.data;
        ADDRESS_PRIORITY: model_priority = {8'd0, data_phase.data[23:0]};
        ADDRESS_CONTROL: model_control = {31'd0, data_phase.data[0]};
        ADDRESS_COMMIT: begin
          if (data_phase.data[0]) begin
            expected_commits++;
            if (!commit_edge) begin
              fail($sformatf("tag %0d: no commit pulse", data_phase.tag));
            end
          end
        end
        ADDRESS_ERROR: begin
          if (data_phase.data[2:0] != 3'd0) begin
            expected_clears++;
          end
          if (error_clear_edge != data_phase.data[2:0]) begin
            fail($sformatf("tag %0d: error_clear %b, expected %b", data_phase.tag, error_clear_edge, data_phase.data[2:0]));
          end
        end
        default: ;
      endcase
    end else begin
      if (data_phase.address == ADDRESS_STATUS && read_expected[2]) begin
        idle_reads++;
      end
      if (hrdata_edge !== read_expected) begin
        fail($sformatf("tag %0d: read %h gave %h, expected %h", data_phase.tag, data_phase.address, hrdata_edge, read_expected));
      end
    end
  endtask

  always @(negedge fab_clk) begin
    if (data_valid && data_phase.select) begin
      data_cycles++;
    end
    if (hready_edge) begin
      if (data_valid) begin
        finish_data_phase();
      end
      data_phase = address_phase;
      data_valid = address_valid;
      data_cycles = 0;
      error_first_seen = 1'b0;
      data_caught = next_caught;
      next_caught = 1'b0;
      address_caught = address_valid && !reset_edge;
      if (model_reset) begin
        model_sample_pos0 = SAMPLE_POS0_RESET;
        model_sample_pos1 = SAMPLE_POS1_RESET;
        model_priority = PRIORITY_RESET;
        model_control = 32'd0;
        model_reset = 1'b0;
      end
      case (address_phase.address)
        ADDRESS_STATUS: read_expected = status_edge;
        ADDRESS_ERROR: read_expected = error_register_edge;
        default: read_expected = model_read(address_phase.address);
      endcase
      wait_count = data_valid ? data_phase.waits : 0;
      if (script.size() > 0) begin
        address_phase = script.pop_front();
        address_valid = 1'b1;
      end else begin
        address_valid = 1'b0;
      end
    end else if (data_valid && data_phase.select && hresp_edge && !hreadyout_edge) begin
      error_first_seen = 1'b1;
    end

    if (trace) begin
      $display("%0t rst %b hready_edge %b out %b resp %b | data %0d v%b sel %b caught %b/%b | addr %0d v%b sel %b %h",
               $time, fab_rst_n, hready_edge, hreadyout_edge, hresp_edge, data_phase.tag, data_valid, data_phase.select,
               data_caught, address_caught, address_phase.tag, address_valid, address_phase.select, address_phase.address);
    end
    ahb_hsel = address_valid && address_phase.select;
    ahb_htrans = address_valid ? address_phase.trans : IDLE;
    ahb_haddr = address_valid ? address_phase.address : 12'(random_word());
    ahb_hwrite = address_valid ? address_phase.write : 1'(random_word());
    ahb_hsize = address_valid ? address_phase.size : 3'd2;
    ahb_hwdata = data_valid ? data_phase.data : random_word();
    data_owner = data_valid && data_phase.select;
    if (data_valid && !data_phase.select && wait_count > 0) begin
      other_ready = 1'b0;
      wait_count--;
    end else begin
      other_ready = 1'b1;
    end
  end

  // protocol: the ERROR response is exactly two cycles, and OKAY during wait states
  logic hresp_previous = 1'b0;
  logic hreadyout_previous = 1'b1;
  logic reset_previous = 1'b0;

  always @(posedge fab_clk) begin
    if (reset_previous && fab_rst_n && hresp_previous && !hreadyout_previous && !(ahb_hresp && ahb_hreadyout)) begin
      fail("first ERROR cycle not followed by the second");
    end
    if (reset_previous && fab_rst_n && ahb_hresp && ahb_hreadyout && !(hresp_previous && !hreadyout_previous)) begin
      fail("second ERROR cycle without the first");
    end
    if (!fab_rst_n && ahb_hresp) begin
      fail("hresp high during fab reset");
    end
    if (!fab_rst_n && ahb_hreadyout) begin
      fail("hreadyout high during fab reset");
    end
    hresp_previous <= ahb_hresp;
    hreadyout_previous <= ahb_hreadyout;
    reset_previous <= fab_rst_n;
  end

  // script helpers
  int next_tag = 1;

  function automatic transfer_t make(input logic select, input logic [1:0] trans, input logic write,
                                     input logic [2:0] size, input logic [11:0] address, input logic [31:0] data);
    transfer_t t;
    t.select = select;
    t.trans = trans;
    t.write = write;
    t.size = size;
    t.address = address;
    t.data = data;
    t.waits = 0;
    t.tag = next_tag;
    next_tag++;
    return t;
  endfunction

  task automatic push_write(input logic [11:0] address, input logic [31:0] data);
    script.push_back(make(1'b1, NONSEQ, 1'b1, 3'd2, address, data));
  endtask

  task automatic push_read(input logic [11:0] address);
    script.push_back(make(1'b1, NONSEQ, 1'b0, 3'd2, address, 32'd0));
  endtask

  task automatic push_other(input int waits);
    transfer_t t;
    t = make(1'b0, NONSEQ, 1'b0, 3'd2, 12'h000, 32'd0);
    t.waits = waits;
    script.push_back(t);
  endtask

  task automatic drain();
    int cycles;
    cycles = 0;
    while ((script.size() > 0 || address_valid || data_valid) && cycles < 200) begin
      @(negedge fab_clk);
      cycles++;
    end
    if (cycles >= 200) begin
      fail("bus did not drain");
    end
  endtask

  task automatic release_reset();
    @(negedge fab_clk);
    fab_rst_in_n = 1'b1;
    @(posedge fab_rst_n);
  endtask

  task automatic assert_reset_now();
    #100;
    fab_rst_in_n = 1'b0;
    #1;
    if (ahb_hreadyout !== 1'b0) begin
      fail("hreadyout did not fall at the reset assertion");
    end
  endtask

  // tests
  task automatic test_reset_values();
    push_read(ADDRESS_ID);
    push_read(ADDRESS_STATUS);
    push_read(ADDRESS_ERROR);
    push_read(ADDRESS_COMMIT);
    push_read(ADDRESS_SAMPLE_POS0);
    push_read(ADDRESS_SAMPLE_POS1);
    push_read(ADDRESS_PRIORITY);
    push_read(ADDRESS_CONTROL);
    drain();
    if (sample_pos !== {SAMPLE_POS1_RESET, SAMPLE_POS0_RESET} || priority_order !== PRIORITY_RESET[23:0]
        || force_center !== 1'b0) begin
      fail("configuration outputs differ from the reset values");
    end
  endtask

  task automatic test_registers();
    push_write(ADDRESS_SAMPLE_POS0, 32'h1234_5678);
    push_read(ADDRESS_SAMPLE_POS0);
    push_write(ADDRESS_SAMPLE_POS1, 32'hCAFE_F00D);
    push_write(ADDRESS_PRIORITY, 32'hFF12_3456);
    push_read(ADDRESS_PRIORITY);
    push_read(ADDRESS_SAMPLE_POS1);
    push_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    push_read(ADDRESS_CONTROL);
    push_write(ADDRESS_COMMIT, 32'hFFFF_FFFE);
    push_write(ADDRESS_COMMIT, 32'h0000_0001);
    push_read(ADDRESS_STATUS);
    push_read(ADDRESS_COMMIT);
    push_write(ADDRESS_ERROR, 32'hFFFF_FFF5);
    push_write(ADDRESS_ERROR, 32'h0000_0000);
    drain();
    if (sample_pos !== {32'hCAFE_F00D, 32'h1234_5678} || priority_order !== 24'h12_3456 || force_center !== 1'b1) begin
      fail("configuration outputs do not follow the registers");
    end
    push_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    push_read(ADDRESS_CONTROL);
    drain();
    if (force_center !== 1'b0) begin
      fail("force_center does not follow CONTROL bit 0");
    end
    commit_pending = 1'b0;

    // status and error inputs
    for (int value = 0; value < 16; value++) begin
      @(negedge fab_clk);
      error = value[2:0];
      config_valid = value[0];
      idle = value[3];
      push_read(ADDRESS_ERROR);
      push_read(ADDRESS_STATUS);
      drain();
    end
    commit_pending = 1'b1;
    push_read(ADDRESS_STATUS);
    drain();
    commit_pending = 1'b0;
    push_read(ADDRESS_STATUS);
    drain();
  endtask

  task automatic test_illegal();
    push_write(ADDRESS_SAMPLE_POS0, 32'hA5A5_5A5A);
    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        script.push_back(make(1'b1, NONSEQ, 1'b1, size[2:0], ADDRESS_SAMPLE_POS0, random_word()));
        script.push_back(make(1'b1, NONSEQ, 1'b0, size[2:0], ADDRESS_SAMPLE_POS0, 32'd0));
        script.push_back(make(1'b1, NONSEQ, 1'b1, size[2:0], ADDRESS_COMMIT, 32'd1));
        script.push_back(make(1'b1, NONSEQ, 1'b1, size[2:0], ADDRESS_ERROR, 32'd7));
      end
    end
    // misaligned
    for (int offset = 1; offset < 4; offset++) begin
      script.push_back(make(1'b1, NONSEQ, 1'b1, 3'd2, ADDRESS_SAMPLE_POS1 + offset[11:0], random_word()));
      script.push_back(make(1'b1, SEQ, 1'b0, 3'd2, ADDRESS_ID + offset[11:0], 32'd0));
      script.push_back(make(1'b1, NONSEQ, 1'b1, 3'd2, ADDRESS_COMMIT + offset[11:0], 32'd1));
    end
    // outside the map
    for (int i = 0; i < 7; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h03C;
        1: address = 12'h020;
        2: address = 12'h030;
        3: address = 12'h110;
        4: address = 12'h404;
        5: address = 12'h810;
        default: address = 12'hFFC;
      endcase
      script.push_back(make(1'b1, NONSEQ, 1'b1, 3'd2, address, random_word()));
      script.push_back(make(1'b1, NONSEQ, 1'b0, 3'd2, address, 32'd0));
    end
    // read-only registers
    push_write(ADDRESS_ID, 32'h0);
    push_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    // idle and busy to this slave change nothing
    script.push_back(make(1'b1, IDLE, 1'b1, 3'd2, ADDRESS_SAMPLE_POS0, 32'h0));
    script.push_back(make(1'b1, BUSY, 1'b1, 3'd2, ADDRESS_SAMPLE_POS0, 32'h0));
    script.push_back(make(1'b1, IDLE, 1'b1, 3'd2, ADDRESS_COMMIT, 32'h1));
    // an error followed at once by a legal access
    push_write(ADDRESS_ID, 32'h0);
    push_read(ADDRESS_SAMPLE_POS0);
    push_read(ADDRESS_ID);
    drain();
    if (sample_pos[31:0] !== 32'hA5A5_5A5A) begin
      fail("an illegal access changed SAMPLE_POS0");
    end
  endtask

  task automatic test_other_slave();
    // hready driven by another slave while this slave's address phase waits
    push_other(3);
    push_write(ADDRESS_PRIORITY, 32'h0000_0FAC);
    push_other(2);
    push_read(ADDRESS_PRIORITY);
    push_other(0);
    push_write(ADDRESS_ID, 32'h1);
    push_other(4);
    push_read(ADDRESS_SAMPLE_POS1);
    drain();
  endtask

  task automatic test_random(input int count);
    for (int n = 0; n < count; n++) begin
      transfer_t t;
      logic [11:0] address;
      int pick;
      pick = random_below(16);
      if (pick < 12) begin
        address = {7'd0, 3'(random_word()), 2'd0};
      end else if (pick < 14) begin
        address = 12'(random_word());
      end else begin
        address = {7'd0, 5'(random_word())};
      end
      t = make(random_below(8) != 0, random_below(6) == 0 ? 2'(random_word()) : NONSEQ,
               1'(random_word()), random_below(8) == 0 ? 3'(random_word()) : 3'd2, address, random_word());
      if (t.address == ADDRESS_COMMIT && t.write) begin
        commit_pending = 1'b0;
      end
      t.waits = random_below(3);
      script.push_back(t);
      if (random_below(4) == 0) begin
        config_valid = 1'(random_word());
        idle = 1'(random_word());
        error = 3'(random_word());
      end
      if (random_below(3) == 0) begin
        drain();
      end
    end
    drain();
  endtask

  task automatic test_reset_cases();
    // an address phase completed on another slave's hready while reset is asserted
    push_write(ADDRESS_SAMPLE_POS1, 32'h1111_2222);
    drain();
    @(negedge fab_clk);
    assert_reset_now();
    push_other(2);
    push_write(ADDRESS_SAMPLE_POS1, 32'h3333_4444);
    push_read(ADDRESS_SAMPLE_POS1);
    repeat (8) @(negedge fab_clk);
    if (!data_valid || data_phase.address != ADDRESS_SAMPLE_POS1 || !data_phase.write) begin
      fail("the write to this slave did not reach its data phase during reset");
    end
    release_reset();
    drain();
    if (sample_pos[63:32] !== SAMPLE_POS1_RESET) begin
      fail("a write whose address phase met the reset was performed");
    end

    // the same with a read and an IDLE to this slave
    @(negedge fab_clk);
    assert_reset_now();
    push_other(1);
    push_read(ADDRESS_ID);
    script.push_back(make(1'b1, IDLE, 1'b0, 3'd2, ADDRESS_ID, 32'd0));
    push_read(ADDRESS_ID);
    repeat (5) @(negedge fab_clk);
    release_reset();
    drain();

    // data phases in progress when the reset is asserted, each at a quarter cycle
    for (int kind = 0; kind < 4; kind++) begin
      int tag;
      case (kind)
        0: push_write(ADDRESS_PRIORITY, 32'h0012_3456);
        1: push_read(ADDRESS_SAMPLE_POS0);
        2: push_write(ADDRESS_COMMIT, 32'h1);
        default: push_write(ADDRESS_ERROR, 32'h7);
      endcase
      tag = next_tag - 1;
      push_read(ADDRESS_PRIORITY);
      push_read(ADDRESS_CONTROL);
      while (!(data_valid && data_phase.tag == tag)) begin
        @(negedge fab_clk);
      end
      #(FAB_PERIOD / 4);
      assert_reset_now();
      repeat (3) @(negedge fab_clk);
      release_reset();
      drain();
      if (priority_order !== PRIORITY_RESET[23:0]) begin
        fail("a write caught by the reset was performed");
      end
    end

    // reset during each cycle of an ERROR response
    for (int cycle = 0; cycle < 2; cycle++) begin
      int tag;
      push_write(ADDRESS_ID, 32'h0);
      tag = next_tag - 1;
      push_read(ADDRESS_ID);
      while (!(data_valid && data_phase.tag == tag)) begin
        @(negedge fab_clk);
      end
      repeat (cycle) @(negedge fab_clk);
      #(FAB_PERIOD / 4);
      assert_reset_now();
      repeat (2) @(negedge fab_clk);
      release_reset();
      drain();
    end

    // an access in the first cycle after the release is served normally
    for (int kind = 0; kind < 2; kind++) begin
      int tag;
      @(negedge fab_clk);
      assert_reset_now();
      repeat (3) @(negedge fab_clk);
      fab_rst_in_n = 1'b1;
      @(posedge fab_rst_n);
      if (kind == 0) begin
        push_write(ADDRESS_SAMPLE_POS0, 32'h7654_3210);
      end else begin
        push_read(ADDRESS_SAMPLE_POS0);
      end
      tag = next_tag - 1;
      push_read(ADDRESS_SAMPLE_POS0);
      drain();
      if (kind == 0 && sample_pos[31:0] !== 32'h7654_3210) begin
        fail("the write in the first cycle after the release was not performed");
      end
    end
  endtask

  task automatic test_random_resets(input int count);
    for (int n = 0; n < count; n++) begin
      for (int k = 0; k < 6; k++) begin
        transfer_t t;
        t = make(random_below(6) != 0, random_below(6) == 0 ? 2'(random_word()) : NONSEQ, 1'(random_word()),
                 3'd2, {7'd0, 3'(random_word()), 2'd0}, random_word());
        t.waits = random_below(3);
        script.push_back(t);
      end
      repeat (random_below(6)) @(negedge fab_clk);
      #(random_below(FAB_PERIOD / 10) * 10 + 3);
      assert_reset_now();
      repeat (random_below(4)) @(negedge fab_clk);
      #(random_below(FAB_PERIOD / 10) * 10 + 3);
      fab_rst_in_n = 1'b1;
      @(posedge fab_rst_n);
      drain();
    end
  endtask

  int seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    end
    trace = $test$plusargs("trace");
    repeat (3) @(negedge fab_clk);
    release_reset();

    test_reset_values();
    test_registers();
    test_illegal();
    test_other_slave();
    test_random(400);
    test_reset_cases();
    test_random_resets(40);
    test_random(200);

    if (seen_commits != expected_commits) begin
      fail($sformatf("%0d commit pulses, expected %0d", seen_commits, expected_commits));
    end
    if (seen_clears != expected_clears) begin
      fail($sformatf("%0d error clear pulses, expected %0d", seen_clears, expected_clears));
    end
    if (idle_reads == 0) begin
      fail("no STATUS read was made with idle at 1");
    end
    $display("transfers checked %0d, commits %0d, clears %0d, STATUS reads with IDLE set %0d", checks, seen_commits,
             seen_clears, idle_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(FAB_PERIOD * 40000);
    $fatal(1, "watchdog");
  end

endmodule
