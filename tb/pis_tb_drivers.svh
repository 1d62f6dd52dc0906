// drivers and port monitors

int unsigned random_state = 32'h1357_9BDF;

function automatic int unsigned random32();
  random_state ^= random_state << 13;
  random_state ^= random_state >> 17;
  random_state ^= random_state << 5;
  return random_state;
endfunction

function automatic int random_range(int low, int high);
  return low + int'(random32() % (high - low + 1));
endfunction

function automatic bit random_percent(int percent);
  return int'(random32() % 100) < percent;
endfunction

// a COMMIT or reset transfer not yet seen captured over AHB
bit commit_unsettled = 0;

// pix domain edges

int pix_cycle = 0;
int pix_since_release = 0;
int pix_assert_cycle = -1;
bit checking_pix = 0;
realtime pix_release_time = 0;

int pix_release_edge = 0;
realtime pix_release_edge_time = 0;
realtime pix_edge_time = 0;

// STATUS.IDLE as the bench expects it
// The target is what the port-side wave count gives after each pix edge, 0 from the first edge
// in pix reset to the edge at which the release takes effect. A change is due in a read once
// three fab edges have passed after its mark: the next pix edge after a handshake, or the edge
// of the change itself for a reset. The fab side records at each edge whether the target has
// settled, and a STATUS read is judged by the record of the edge that took its address phase.
localparam int IDLE_HISTORY = 64;
localparam int IDLE_BY_WAVES = 0;
localparam int IDLE_BY_PIX_RESET = 1;

bit idle_target = 0;
int idle_cause = IDLE_BY_WAVES;
bit idle_reset_edge = 1;
bit idle_marked = 0;
bit idle_settled = 0;
int idle_mark_edge = -1;
realtime idle_mark_time = 0;
int idle_mark_fab_edges = 0;
bit idle_settled_at [IDLE_HISTORY];
bit idle_value_at [IDLE_HISTORY];
int idle_cause_at [IDLE_HISTORY];
int idle_low_fab_edges = 0;
bit idle_release_waiting = 0;
bit idle_release_long = 0;
int idle_release_fab = -1;
int idle_message_edge = -1;
int count_idle_checks = 0;
int count_idle_ones = 0;

task automatic idle_pix_edge();
  bit reset_edge;
  bit target;
  reset_edge = pix_since_release <= 2;
  target = !reset_edge && wave_next == wave_done_next;
  if (target != idle_target) begin
    idle_target = target;
    idle_cause = reset_edge ? IDLE_BY_PIX_RESET : IDLE_BY_WAVES;
    idle_marked = 0;
    idle_settled = 0;
    idle_mark_edge = reset_edge || idle_reset_edge ? pix_cycle : pix_cycle + 1;
  end
  if (!idle_marked && pix_cycle == idle_mark_edge) begin
    idle_marked = 1;
    idle_mark_time = $realtime;
    idle_mark_fab_edges = 0;
  end
  if (reset_edge) idle_cause = IDLE_BY_PIX_RESET;
  idle_reset_edge = reset_edge;
  if (pix_rst_n && pix_since_release == 2) begin
    idle_release_waiting = 1;
    idle_release_long = idle_low_fab_edges >= 3;
  end
endtask

always @(posedge pix_clk) begin
  pix_cycle++;
  pix_edge_time = $realtime;
  if (!pix_rst_n) pix_since_release = 0;
  else if (pix_since_release < 1000) pix_since_release++;
  if (pix_rst_n && pix_since_release == 2) begin
    pix_release_edge = pix_cycle;
    pix_release_edge_time = $realtime;
  end
  idle_pix_edge();
end

// quad source

localparam int VALID_HIGH = 0;
localparam int VALID_RANDOM = 1;

int valid_mode = VALID_HIGH;
int valid_idle_percent = 30;
logic [431:0] quad_fifo [$];
int gap_fifo [$];
bit offer_valid = 0;
logic [431:0] offer_data = '0;
int offer_gap = -1;
int stalled_cycles = 0;
realtime first_accept_time = 0;
int last_accept_cycle = 0;
int first_accept_edge = 0;

// waves wait as orders and are expanded into quads by the source, so that quad generation has
// one call site: the simulator otherwise inlines it at every call of send_wave

typedef struct packed {
  logic given;
  logic [1:0] mode;
  logic [11:0] base;
  logic [3:0] quads;
  logic first;
  logic last;
  logic [1:0] coverage;
  logic [15:0] gap;
  logic [3:0] pause_after;
  logic [15:0] pause;
} order_t;

order_t order_fifo [$];
logic [431:0] given_fifo [$];

task automatic push_quad(logic [431:0] quad, int gap);
  order_t order;
  order = '0;
  order.given = 1;
  order.gap = 16'(gap);
  order_fifo.push_back(order);
  given_fifo.push_back(quad);
endtask

task automatic send_quads(int mode, logic [11:0] base, int quads, bit first, bit last, int coverage, int gap = 0,
                          int pause_after = -1, int pause = 0);
  order_t order;
  order.given = 0;
  order.mode = 2'(mode);
  order.base = base;
  order.quads = 4'(quads);
  order.first = first;
  order.last = last;
  order.coverage = 2'(coverage);
  order.gap = 16'(gap);
  order.pause_after = pause_after < 0 ? 4'hF : 4'(pause_after);
  order.pause = 16'(pause);
  order_fifo.push_back(order);
endtask

task automatic send_wave(int mode, int quads, bit last_flag, int coverage, int gap = 0, int pause_after = -1,
                         int pause = 0);
  send_quads(mode, 12'(random32()), quads, 1, last_flag, coverage, gap, pause_after, pause);
endtask

task automatic expand_order();
  order_t order;
  order = order_fifo.pop_front();
  if (order.given) begin
    quad_fifo.push_back(given_fifo.pop_front());
    gap_fifo.push_back(int'(order.gap));
    return;
  end
  for (int k = 0; k < int'(order.quads); k++) begin
    quad_fifo.push_back(make_quad(int'(order.mode), order.base, order.first && k == 0,
                                  order.last && k == int'(order.quads) - 1, int'(order.coverage)));
    gap_fifo.push_back(k == 0 ? int'(order.gap) : (k == int'(order.pause_after) + 1 ? int'(order.pause) : 0));
  end
endtask

// bank busy

localparam int BUSY_NONE = 0;
localparam int BUSY_RANDOM = 1;
localparam int BUSY_STRETCH = 2;

int busy_mode = BUSY_NONE;
int busy_percent = 25;
logic [3:0] busy_forced = 4'b0000;
int stretch_busy_min = 20;
int stretch_busy_max = 120;
int stretch_free_min = 10;
int stretch_free_max = 60;
int stretch_left [4];
logic [3:0] stretch_state = 4'b0000;

// message ready

localparam int READY_HIGH = 0;
localparam int READY_LOW = 1;
localparam int READY_RANDOM = 2;
localparam int READY_TOGGLE = 3;

int ready_mode = READY_HIGH;
int ready_percent = 50;

logic [431:0] next_tdata = '0;
logic next_tvalid = 0;
logic [3:0] next_busy = 4'b0000;
logic next_ready = 1;

function automatic logic [431:0] junk_quad();
  logic [431:0] value;
  for (int i = 0; i < 14; i++) value[32*i +: 32] = random32();
  value[431:416] = 16'(random32());
  return value;
endfunction

task automatic pix_monitor();
  int cycle;
  cycle = pix_cycle;
  busy_history[cycle % 8] = rf_busy;

  if (checking_pix) begin
    count_x_checks++;
    if ($isunknown({quad_tready, rfw_valid, wc_valid}))
      fail($sformatf("unknown control output: quad_tready %b rfw_valid %b wc_valid %b", quad_tready, rfw_valid,
                     wc_valid));
    if (cycle == pix_assert_cycle) begin
      if (quad_tvalid && quad_tready === 1'b1) fail("quad_tready is 1 in the cycle in which pix_rst_n fell");
    end else if (pix_since_release < 2) begin
      count_reset_checks++;
      if (quad_tready !== 1'b0 || rfw_valid !== 1'b0 || wc_valid !== 1'b0)
        fail($sformatf("pix side in reset: quad_tready %b rfw_valid %b wc_valid %b", quad_tready, rfw_valid,
                       wc_valid));
    end else begin
      if (cycle == ready_due_cycle) begin
        count_reset_checks++;
        if (quad_tready !== 1'b1) fail("quad_tready is 0 in the cycle after the release that ended a slot wait");
      end
      if (quad_tvalid && quad_tready === 1'b1) begin
        if (first_accept_time == 0) begin
          first_accept_time = $realtime;
          first_accept_edge = cycle + 1;
        end
        model_accept(quad_tdata, cycle + 1);
        offer_valid = 0;
      end else if (quad_tvalid) begin
        stalled_cycles++;
      end
      if (cycle == free_slot_cycle && quad_tvalid && quad_tdata[430] && quad_tdata[429:428] != 2'(MODE_RESERVED)
          && cycle - last_accept_cycle > 20 && !commit_unsettled) begin
        count_reset_checks++;
        if (quad_tready !== 1'b1)
          fail("slot release: quad_tready is 0 in the cycle after a message freed a slot of a full pool");
      end
      if (quad_tvalid && quad_tready === 1'b1) last_accept_cycle = cycle;
      if (rfw_valid === 1'b1) check_write(cycle);
      else check_no_grant(cycle);
      if (wc_valid === 1'b1 && wc_ready === 1'b1) idle_message_edge = cycle + 1;
      check_message(cycle);
    end
  end

  // next quad
  if (quad_fifo.size() < 2 && order_fifo.size() > 0) expand_order();
  if (!offer_valid && quad_fifo.size() > 0) begin
    if (offer_gap < 0) offer_gap = gap_fifo[0];
    if (offer_gap > 0) offer_gap--;
    else if (valid_mode == VALID_RANDOM && random_percent(valid_idle_percent)) offer_gap = 0;
    else begin
      offer_data = quad_fifo.pop_front();
      void'(gap_fifo.pop_front());
      offer_valid = 1;
      offer_gap = -1;
    end
  end
  next_tvalid = offer_valid;
  next_tdata = offer_valid ? offer_data : junk_quad();

  // next busy mask
  next_busy = 4'b0000;
  if (busy_mode == BUSY_RANDOM) begin
    for (int b = 0; b < 4; b++) next_busy[b] = random_percent(busy_percent);
  end else if (busy_mode == BUSY_STRETCH) begin
    for (int b = 0; b < 4; b++) begin
      if (stretch_left[b] <= 0) begin
        stretch_state[b] = !stretch_state[b];
        stretch_left[b] = stretch_state[b] ? random_range(stretch_busy_min, stretch_busy_max)
                                           : random_range(stretch_free_min, stretch_free_max);
      end
      stretch_left[b]--;
    end
    next_busy = stretch_state;
  end
  next_busy = next_busy | busy_forced;

  // next ready
  case (ready_mode)
    READY_HIGH: next_ready = 1;
    READY_LOW: next_ready = 0;
    READY_RANDOM: next_ready = random_percent(ready_percent);
    default: next_ready = !wc_ready;
  endcase
endtask

always @(negedge pix_clk) pix_monitor();

always @(posedge pix_clk) begin
  #(pix_period * 0.2);
  quad_tvalid = next_tvalid;
  quad_tdata = next_tdata;
  rf_busy = next_busy;
  wc_ready = next_ready;
end

// pix reset

always @(negedge pix_rst_n) begin
  pix_assert_cycle = pix_cycle;
  first_accept_time = 0;
  model_reset();
  message_waiting = 0;
  message_checked = -1;
  order_fifo.delete();
  given_fifo.delete();
  quad_fifo.delete();
  gap_fifo.delete();
  offer_valid = 0;
  offer_gap = -1;
  for (int s = 0; s < SLOTS; s++) slot_release_edge[s] = pix_cycle;

  // the pix side asks for a fresh copy of what the fab side holds
  epoch_floor = epoch_count - 1;
  epoch_resolved = epoch_floor;

  #(0.001);
  if (checking_pix) begin
    count_reset_checks++;
    if (quad_tready !== 1'b0) fail($sformatf("quad_tready is %b right after pix_rst_n fell", quad_tready));
  end
end

always @(posedge pix_rst_n) pix_release_time = $realtime;

always @(negedge pix_rst_n) idle_low_fab_edges = 0;

// fab domain edges

int fab_cycle = 0;
int fab_since_release = 0;
int fab_assert_cycle = -1;
bit checking_fab = 0;
realtime fab_release_time = 0;
realtime fab_edge_time = 0;

// A fab edge at the very time of the mark does not count, as a flop on it takes the old value.
task automatic idle_fab_edge();
  if (idle_marked && !idle_settled && $realtime > idle_mark_time) begin
    idle_mark_fab_edges++;
    if (idle_mark_fab_edges == 3) idle_settled = 1;
  end
  idle_settled_at[fab_cycle % IDLE_HISTORY] = idle_settled;
  idle_value_at[fab_cycle % IDLE_HISTORY] = idle_target;
  idle_cause_at[fab_cycle % IDLE_HISTORY] = idle_cause;
  if (!pix_rst_n) idle_low_fab_edges++;
  if (idle_release_waiting && $realtime > pix_release_edge_time) begin
    idle_release_waiting = 0;
    idle_release_fab = fab_cycle;
  end
endtask

always @(posedge fab_clk) begin
  fab_cycle++;
  fab_edge_time = $realtime;
  if (!fab_rst_n) fab_since_release = 0;
  else if (fab_since_release < 1000) fab_since_release++;
  idle_fab_edge();
end

// AHB-Lite master, with another slave on the same bus

localparam int AHB_ITEMS = 1024;
localparam int EXPECT_OKAY = 0;
localparam int EXPECT_ERROR = 1;

localparam int OWNER_NONE = 0;
localparam int OWNER_THIS = 1;
localparam int OWNER_OTHER = 2;

localparam logic [31:0] ID_VALUE = 32'h5049_5303;

typedef struct packed {
  logic this_slave;
  logic [1:0] trans;
  logic write;
  logic [11:0] addr;
  logic [2:0] size;
  logic [31:0] wdata;
  logic [7:0] waits;
} ahb_request_t;

ahb_request_t request_fifo [$];
ahb_request_t item_request [AHB_ITEMS];
int item_expect [AHB_ITEMS];
bit item_caught [AHB_ITEMS];
int item_taken_edge [AHB_ITEMS];
bit item_done [AHB_ITEMS];
bit item_resp [AHB_ITEMS];
logic [31:0] item_rdata [AHB_ITEMS];

int ahb_issued = 0;
int ahb_sent = 0;
bit address_valid = 0;
int address_item = 0;
int data_owner = OWNER_NONE;
int data_item = 0;
int other_waits = 0;
int next_data_owner = OWNER_NONE;
int next_data_item = 0;
int next_other_waits = 0;
bit next_address_valid = 0;
int next_address_item = 0;
bit error_first_seen = 0;
int caught_release_cycle = -1;

// the fab registers as the bench expects them
logic [31:0] reg_pos0 = DEFAULT_SAMPLE_POS0;
logic [31:0] reg_pos1 = DEFAULT_SAMPLE_POS1;
logic [31:0] reg_priority = DEFAULT_PRIORITY;
logic [31:0] reg_control = DEFAULT_CONTROL;
bit snapshot_floating = 0;
int floating_first = 0;

assign ahb_hready = data_owner == OWNER_THIS ? ahb_hreadyout : data_owner == OWNER_OTHER ? other_waits == 0 : 1'b1;

function automatic bit ahb_supported(ahb_request_t request);
  if (request.size != 3'd2 || request.addr[1:0] != 2'b00 || request.addr > 12'h01C) return 0;
  if (request.write && (request.addr == 12'h000 || request.addr == 12'h004)) return 0;
  return 1;
endfunction

function automatic string ahb_text(ahb_request_t request);
  return $sformatf("AHB %s %03h (size %0d, trans %0d)", request.write ? "write" : "read", request.addr, request.size,
                   request.trans);
endfunction

task automatic commit_snapshot();
  if (commit_unsettled) begin
    if (!snapshot_floating) floating_first = epoch_count;
    snapshot_floating = 1;
  end
  commit_unsettled = 1;
  epoch_push(reg_pos0, reg_pos1, reg_priority, reg_control);
endtask

// A read in the first two cycles after a fab release comes before the synchronizer has taken
// the pix state. A pix reset that was low over three fab edges or more leaves IDLE at 0 at the
// first fab edge after its release.
task automatic check_idle(int index, logic idle);
  int taken;
  int entry;
  string where;
  taken = item_taken_edge[index];
  if (caught_release_cycle >= 0 && taken <= caught_release_cycle + 2) begin
    count_idle_checks++;
    if (idle !== 1'b0)
      fail($sformatf("IDLE reads %b in fab cycle %0d after a fab release, before the synchronizer took the pix state",
                     idle, taken - caught_release_cycle));
    return;
  end
  if (taken == idle_release_fab && idle_release_long) begin
    count_idle_checks++;
    if (idle !== 1'b0) fail("IDLE reads 1 at the first fab edge after a pix release");
  end
  if (fab_cycle - taken >= IDLE_HISTORY) begin
    bench_fault("STATUS read judged too long after its address phase");
    return;
  end
  entry = taken % IDLE_HISTORY;
  if (!idle_settled_at[entry]) return;
  count_idle_checks++;
  if (idle_value_at[entry]) count_idle_ones++;
  if (idle === idle_value_at[entry]) return;
  where = idle_cause_at[entry] == IDLE_BY_PIX_RESET ? "during pix reset"
          : idle_value_at[entry] ? "with no wave inside" : "while a wave is inside";
  fail($sformatf("IDLE reads %b %s, for 1 pix and 3 fab cycles or more", idle, where));
endtask

task automatic ahb_complete(int item, bit response, logic [31:0] data);
  int index;
  ahb_request_t request;
  logic [31:0] expected;
  index = item % AHB_ITEMS;
  request = item_request[index];
  item_done[index] = 1;
  item_resp[index] = response;
  item_rdata[index] = data;
  count_ahb++;
  if (response) count_ahb_errors++;

  if (response && !error_first_seen) fail({ahb_text(request), ": ERROR without its first cycle"});
  if (!response && error_first_seen) fail({ahb_text(request), ": OKAY after an ERROR cycle"});
  if (item_expect[index] == EXPECT_OKAY && response) fail({ahb_text(request), ": ERROR, expected OKAY"});
  if (item_expect[index] == EXPECT_ERROR && !response)
    fail({ahb_text(request), ": OKAY, expected ERROR", item_caught[index] ? " after the reset it met" : ""});
  if (response || !request.trans[1]) return;

  if (request.write) begin
    case (request.addr)
      12'h00C: if (request.wdata[0]) commit_snapshot();
      12'h010: reg_pos0 = request.wdata;
      12'h014: reg_pos1 = request.wdata;
      12'h018: reg_priority = {8'h00, request.wdata[23:0]};
      12'h01C: reg_control = {31'h0, request.wdata[0]};
      default: ;
    endcase
    if (snapshot_floating && request.addr >= 12'h010) epoch_push(reg_pos0, reg_pos1, reg_priority, reg_control);

    // a write taken in the first cycle after a fab release is always in the reset transfer
    if (snapshot_floating && request.addr >= 12'h010 && caught_release_cycle >= 0
        && item_taken_edge[index] == caught_release_cycle + 1) begin
      floating_first = epoch_count - 1;
      count_config_checks++;
    end
    return;
  end

  count_x_checks++;
  if ($isunknown(data)) begin
    fail($sformatf("%s: unknown data %h", ahb_text(request), data));
    return;
  end
  case (request.addr)
    12'h000: expected = ID_VALUE;
    12'h004: expected = {29'h0, data[2:0]};
    12'h008: expected = {29'h0, data[2:0]};
    12'h00C: expected = 32'h0;
    12'h010: expected = reg_pos0;
    12'h014: expected = reg_pos1;
    12'h018: expected = reg_priority;
    default: expected = reg_control;
  endcase
  if (data !== expected) fail($sformatf("%s: expected %08h, seen %08h", ahb_text(request), expected, data));
  if (request.addr == 12'h004) check_idle(index, data[2]);

  // no commit pending: the pix copy is one of the snapshots sent so far
  if (request.addr == 12'h004 && !data[0]) begin
    if (snapshot_floating) epoch_floor = floating_first;
    else epoch_floor = epoch_count - 1;
    commit_unsettled = 0;
    snapshot_floating = 0;
  end
endtask

task automatic fab_monitor();
  int cycle;
  bit data_ends;
  bit in_reset;
  int index;
  cycle = fab_cycle;
  in_reset = !fab_rst_n || fab_since_release < 2;

  if (checking_fab) begin
    count_x_checks++;
    if ($isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("unknown AHB output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    if (in_reset && cycle != fab_assert_cycle) begin
      count_reset_checks++;
      if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout is 1 while fab reset is asserted");
    end
  end

  // data phase
  next_data_owner = data_owner;
  next_data_item = data_item;
  next_other_waits = other_waits;
  data_ends = 1;
  if (data_owner == OWNER_THIS) begin
    index = data_item % AHB_ITEMS;
    if (ahb_hreadyout === 1'b1) begin
      ahb_complete(data_item, ahb_hresp === 1'b1, ahb_hrdata);
      error_first_seen = 0;
    end else begin
      data_ends = 0;
      if (!in_reset && cycle != fab_assert_cycle) begin
        if (ahb_hresp === 1'b1) begin
          if (error_first_seen) fail("ERROR response held for more than one cycle with ahb_hreadyout low");
          error_first_seen = 1;
        end else if (!item_caught[index]) begin
          fail({ahb_text(item_request[index]), ": wait state"});
        end else if (caught_release_cycle >= 0 && cycle > caught_release_cycle + 4) begin
          fail({ahb_text(item_request[index]), ": met a reset and did not end 4 cycles after the release"});
        end
      end
    end
  end else if (data_owner == OWNER_OTHER) begin
    if (other_waits > 0) begin
      data_ends = 0;
      next_other_waits = other_waits - 1;
    end
  end

  // address phase, taken at the coming edge when the bus is ready
  next_address_valid = address_valid;
  next_address_item = address_item;
  if (address_valid && data_ends) begin
    index = address_item % AHB_ITEMS;
    item_taken_edge[index] = cycle + 1;
    if (item_request[index].this_slave) begin
      item_expect[index] = item_request[index].trans[1] && !ahb_supported(item_request[index]) ? EXPECT_ERROR
                                                                                             : EXPECT_OKAY;
      // fab_since_release counts edges since the input rose, and the logic is held through the second
      if (in_reset && item_request[index].trans[1]) begin
        item_expect[index] = EXPECT_ERROR;
        item_caught[index] = 1;
      end
      next_data_owner = OWNER_THIS;
    end else begin
      next_data_owner = OWNER_OTHER;
      next_other_waits = item_request[index].waits;
    end
    next_data_item = address_item;
    error_first_seen = 0;
    next_address_valid = 0;
  end else if (data_ends) begin
    next_data_owner = OWNER_NONE;
  end
  if (!next_address_valid && request_fifo.size() > 0) begin
    if (ahb_issued - ahb_sent >= AHB_ITEMS) bench_fault("more AHB transfers queued than the bench holds");
    index = ahb_sent % AHB_ITEMS;
    item_request[index] = request_fifo.pop_front();
    item_expect[index] = EXPECT_OKAY;
    item_caught[index] = 0;
    item_taken_edge[index] = -1;
    item_resp[index] = 0;
    item_rdata[index] = '0;
    next_address_item = ahb_sent;
    next_address_valid = 1;
    ahb_sent++;
  end
endtask

always @(negedge fab_clk) fab_monitor();

always @(posedge fab_clk) begin
  int index;
  #(fab_period * 0.2);
  data_owner = next_data_owner;
  data_item = next_data_item;
  other_waits = next_other_waits;
  address_valid = next_address_valid;
  address_item = next_address_item;
  index = address_item % AHB_ITEMS;
  ahb_hsel = address_valid && item_request[index].this_slave;
  ahb_htrans = address_valid ? item_request[index].trans : 2'b00;
  ahb_haddr = address_valid ? item_request[index].addr : 12'(random32());
  ahb_hwrite = address_valid ? item_request[index].write : 1'b0;
  ahb_hsize = address_valid ? item_request[index].size : 3'd2;
  index = data_item % AHB_ITEMS;
  if (item_taken_edge[index] == fab_cycle) ahb_hwdata = item_request[index].write ? item_request[index].wdata
                                                                                  : random32();
end

always @(negedge fab_rst_n) begin
  int index;
  fab_assert_cycle = fab_cycle;
  index = data_item % AHB_ITEMS;
  if (data_owner == OWNER_THIS && !item_done[index] && item_request[index].trans[1]) begin
    item_expect[index] = EXPECT_ERROR;
    item_caught[index] = 1;
  end
  reg_pos0 = DEFAULT_SAMPLE_POS0;
  reg_pos1 = DEFAULT_SAMPLE_POS1;
  reg_priority = DEFAULT_PRIORITY;
  reg_control = DEFAULT_CONTROL;

  // a transfer follows the release as if committed, with its snapshot taken like a waiting commit's
  commit_unsettled = 1;
  snapshot_floating = 1;
  floating_first = epoch_count;
  epoch_push(DEFAULT_SAMPLE_POS0, DEFAULT_SAMPLE_POS1, DEFAULT_PRIORITY, DEFAULT_CONTROL);
  caught_release_cycle = -1;

  #(0.001);
  if (checking_fab) begin
    count_reset_checks++;
    if (ahb_hreadyout !== 1'b0) fail($sformatf("ahb_hreadyout is %b right after fab_rst_n fell", ahb_hreadyout));
  end
end

always @(posedge fab_rst_n) begin
  fab_release_time = $realtime;
  caught_release_cycle = fab_cycle + 2;
end

task automatic ahb_queue(bit this_slave, logic [1:0] trans, bit write, logic [11:0] address, logic [2:0] size,
                         logic [31:0] wdata, int waits, output int item);
  item = ahb_issued;
  ahb_issued++;
  request_fifo.push_back({this_slave, trans, write, address, size, wdata, 8'(waits)});
  item_done[item % AHB_ITEMS] = !this_slave;
  item_taken_edge[item % AHB_ITEMS] = -1;
endtask

task automatic ahb_wait(int item);
  int start;
  start = fab_cycle;
  while (!item_done[item % AHB_ITEMS]) begin
    @(posedge fab_clk);
    if (fab_cycle - start > 2000) begin
      fail({ahb_text(item_request[item % AHB_ITEMS]), ": never completed"});
      return;
    end
  end
endtask

task automatic ahb_write(logic [11:0] address, logic [31:0] data);
  int item;
  ahb_queue(1, 2'b10, 1, address, 3'd2, data, 0, item);
  ahb_wait(item);
endtask

task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
  int item;
  ahb_queue(1, 2'b10, 0, address, 3'd2, 32'h0, 0, item);
  ahb_wait(item);
  data = item_rdata[item % AHB_ITEMS];
endtask

task automatic ahb_other(int waits);
  int item;
  ahb_queue(0, 2'b10, random32() % 2 == 0, 12'(random32()), 3'd2, random32(), waits, item);
endtask
