Revision 3.2: STATUS bit 2 IDLE, a pix_clk register of the port-side wave count crossed to fab_clk
through a two-flop synchronizer, and ID 0x50495303, with the model, the bench checks and the
deliberate bugs of IDLE and ID. Applied by make to the copy under build/eco32/src (patch -p1),
never to the checkout.

--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "galjoen_pis",
   "files": [
-    "rtl/pis_clock_gate.sv",
-    "rtl/pis_sync.sv",
-    "rtl/pis_reset_sync.sv",
-    "rtl/pis_sram_128x64.sv",
-    "rtl/pis_ahb.sv",
-    "rtl/pis_cfg_cdc.sv",
-    "rtl/pis_input.sv",
-    "rtl/pis_slot_alloc.sv",
-    "rtl/pis_select.sv",
-    "rtl/pis_eval_lane.sv",
-    "rtl/pis_eval_array.sv",
-    "rtl/pis_stage.sv",
-    "rtl/pis_sched.sv",
-    "rtl/pis_export.sv",
-    "rtl/pis_complete.sv",
-    "rtl/galjoen_pis.sv"
+    "build/eco32/src/rtl/pis_clock_gate.sv",
+    "build/eco32/src/rtl/pis_sync.sv",
+    "build/eco32/src/rtl/pis_reset_sync.sv",
+    "build/eco32/src/rtl/pis_sram_128x64.sv",
+    "build/eco32/src/rtl/pis_ahb.sv",
+    "build/eco32/src/rtl/pis_cfg_cdc.sv",
+    "build/eco32/src/rtl/pis_input.sv",
+    "build/eco32/src/rtl/pis_slot_alloc.sv",
+    "build/eco32/src/rtl/pis_select.sv",
+    "build/eco32/src/rtl/pis_eval_lane.sv",
+    "build/eco32/src/rtl/pis_eval_array.sv",
+    "build/eco32/src/rtl/pis_stage.sv",
+    "build/eco32/src/rtl/pis_sched.sv",
+    "build/eco32/src/rtl/pis_export.sv",
+    "build/eco32/src/rtl/pis_complete.sv",
+    "build/eco32/src/rtl/galjoen_pis.sv"
   ],
   "inc": [],
   "clocks": [
@@ -27,9 +27,9 @@
   "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "galjoen_pis_tb",
-    "files": ["sim/fakeregfile_128x64.sv", "tb/galjoen_pis_tb.sv"],
-    "inc": ["tb"],
-    "data": ["tests/cases"],
+    "files": ["sim/fakeregfile_128x64.sv", "build/eco32/src/tb/galjoen_pis_tb.sv"],
+    "inc": ["build/eco32/src/tb"],
+    "data": ["build/eco32/src/tests/cases"],
     "seconds": 40,
     "timescale": "1ns/100fs",
     "plusargs": [
@@ -48,7 +48,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/pis_model.py",
+  "model": "build/eco32/src/model/pis_model.py",
   "macros": ["fakeregfile_128x64"],
   "platform": "asap7",
   "flow": {"config": "flow/stages.mk", "sdc": ["constraints/galjoen_pis.func.sdc"]},
--- a/model/pis_model.py
+++ b/model/pis_model.py
@@ -21,6 +21,10 @@
 DEFAULT_CONTROL = 0x00000000
 CONTROL_FORCE_CENTER = 0x00000001
 STANDARD_POSITIONS = ((1, -3), (-1, 3), (5, 1), (-3, -5), (-5, 5), (-7, -1), (3, 7), (7, -7))
+BLOCK_ID = 0x50495303
+STATUS_COMMIT_PENDING = 0x1
+STATUS_CONFIG_VALID = 0x2
+STATUS_IDLE = 0x4
 
 
 # fp32 fields
@@ -394,3 +398,34 @@
     """Quad position returned by a group when a half-row at this offset is read."""
     return (group - offset) % 4
 
+
+# registers
+
+def status_word(commit_pending, config_valid, idle):
+    return (STATUS_COMMIT_PENDING if commit_pending else 0) | (STATUS_CONFIG_VALID if config_valid else 0) \
+        | (STATUS_IDLE if idle else 0)
+
+
+@dataclass
+class PixEdge:
+    """What happens at one pix_clk edge: a quad that opens a wave, a message taken, pix reset held."""
+    opens: bool = False
+    taken: bool = False
+    in_reset: bool = False
+
+
+def idle_register(edges):
+    """idle_q after each edge: the wave count with the opening quads of that edge, but a message
+    taken at that edge counted from the next one on, and 0 in pix reset, which drops every wave."""
+    count = 0
+    idle = []
+    for edge in edges:
+        if edge.in_reset:
+            count = 0
+            idle.append(False)
+            continue
+        if edge.taken and count == 0:
+            raise ValueError("a message taken with no wave inside")
+        idle.append(count + edge.opens == 0)
+        count += edge.opens - edge.taken
+    return idle
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -247,6 +247,50 @@
     check(model.DEFAULT_CONTROL == 0, "CONTROL resets to 0")
 
 
+def test_registers():
+    check(model.BLOCK_ID == 0x50495303, "ID of revision 3.2")
+    check(model.status_word(True, False, False) == 0x1, "STATUS with COMMIT_PENDING alone")
+    check(model.status_word(False, True, True) == 0x6, "STATUS with CONFIG_VALID and IDLE")
+    check(model.status_word(True, True, True) == 0x7, "STATUS with every bit")
+
+
+def idle_of(*edges):
+    steps = []
+    for text in edges:
+        steps.append(model.PixEdge(opens="o" in text, taken="t" in text, in_reset="r" in text))
+    return model.idle_register(steps)
+
+
+def test_idle():
+    # one wave: IDLE falls at the edge of its first quad and rises one edge after its message
+    check(idle_of("", "o", "", "", "t", "", "") == [True, False, False, False, False, True, True],
+          "one wave, from its first quad to one edge after its message")
+
+    # a wave that opens at the edge at which the last message is taken leaves no gap
+    idle = idle_of("", "o", "", "ot", "", "", "t", "", "")
+    check(idle == [True, False, False, False, False, False, False, True, True],
+          f"a wave opening at the last message: {idle}")
+    check(True not in idle[1:7], "no 1 from the first quad to the last message")
+
+    # an open repair into an idle block counts like a first quad, whenever its slot comes
+    check(idle_of("", "o", "", "", "", "t", "") == [True, False, False, False, False, False, True],
+          "open repair into an idle block")
+
+    # two waves inside and their messages one after the other
+    check(idle_of("o", "o", "t", "", "t", "") == [False, False, False, False, False, True], "two waves")
+
+    # pix reset drops the waves: 0 from the first edge in reset, 1 at the edge after the release
+    check(idle_of("", "o", "r", "r", "", "") == [True, False, False, False, True, True], "pix reset in a wave")
+    check(idle_of("", "r", "r", "", "o") == [True, False, False, True, False], "pix reset of an idle block")
+
+    raised = False
+    try:
+        idle_of("", "t")
+    except ValueError:
+        raised = True
+    check(raised, "a message with no wave inside is refused")
+
+
 def test_configuration():
     check(model.decode_positions(model.DEFAULT_SAMPLE_POS0, model.DEFAULT_SAMPLE_POS1)
           == model.STANDARD_POSITIONS, "reset SAMPLE_POS decode to the standard pattern")
--- a/rtl/galjoen_pis.sv
+++ b/rtl/galjoen_pis.sv
@@ -68,6 +68,7 @@
   logic        fab_config_valid;
   logic [2:0]  fab_error;
   logic [2:0]  fab_error_clear;
+  logic        fab_idle;
   logic [63:0] pix_sample_pos;
   logic [23:0] pix_priority;
   logic        pix_force_center;
@@ -75,6 +76,7 @@
   logic        pix_capture_waiting;
   logic        pix_capture_allow;
   logic [2:0]  pix_error_event;
+  logic        pix_idle;
 
   pis_ahb u_ahb (
     .fab_clk        (fab_clk),
@@ -95,6 +97,7 @@
     .commit         (fab_commit),
     .commit_pending (fab_commit_pending),
     .config_valid   (fab_config_valid),
+    .idle           (fab_idle),
     .error          (fab_error),
     .error_clear    (fab_error_clear)
   );
@@ -110,6 +113,7 @@
     .fab_config_valid    (fab_config_valid),
     .fab_error           (fab_error),
     .fab_error_clear     (fab_error_clear),
+    .fab_idle            (fab_idle),
     .pix_clk             (pix_clk),
     .pix_rst_n           (pix_reset_n),
     .pix_sample_pos      (pix_sample_pos),
@@ -118,7 +122,8 @@
     .pix_config_valid    (pix_config_valid),
     .pix_capture_waiting (pix_capture_waiting),
     .pix_capture_allow   (pix_capture_allow),
-    .pix_error_event     (pix_error_event)
+    .pix_error_event     (pix_error_event),
+    .pix_idle            (pix_idle)
   );
 
   // input stage and slot pool
@@ -190,7 +195,8 @@
     .pool_over_hold   (pool_over_hold),
     .pool_over_retire (pool_over_retire),
     .free_valid       (free_valid),
-    .free_slot        (free_slot)
+    .free_slot        (free_slot),
+    .idle_q           (pix_idle)
   );
 
   // position selection
--- a/rtl/pis_ahb.sv
+++ b/rtl/pis_ahb.sv
@@ -17,6 +17,7 @@
   output logic        commit,
   input  logic        commit_pending,
   input  logic        config_valid,
+  input  logic        idle,
   input  logic [2:0]  error,
   output logic [2:0]  error_clear
 );
@@ -30,7 +31,7 @@
   localparam logic [2:0] INDEX_PRIORITY = 3'd6;
   localparam logic [2:0] INDEX_CONTROL = 3'd7;
 
-  localparam logic [31:0] ID_VALUE = 32'h5049_5302;
+  localparam logic [31:0] ID_VALUE = 32'h5049_5303;
   localparam logic [31:0] SAMPLE_POS0_RESET = 32'hBD15_3FD1;
   localparam logic [31:0] SAMPLE_POS1_RESET = 32'h9773_F95B;
   localparam logic [23:0] PRIORITY_RESET = 24'hFA_C688;
@@ -87,7 +88,7 @@
   always_comb begin
     case (index)
       INDEX_ID: read_value = ID_VALUE;
-      INDEX_STATUS: read_value = {30'd0, config_valid, commit_pending || commit};
+      INDEX_STATUS: read_value = {29'd0, idle, config_valid, commit_pending || commit};
       INDEX_ERROR: read_value = {29'd0, error};
       INDEX_SAMPLE_POS0: read_value = sample_pos0_next;
       INDEX_SAMPLE_POS1: read_value = sample_pos1_next;
--- a/rtl/pis_cfg_cdc.sv
+++ b/rtl/pis_cfg_cdc.sv
@@ -9,6 +9,7 @@
   output logic        fab_config_valid,
   output logic [2:0]  fab_error,
   input  logic [2:0]  fab_error_clear,
+  output logic        fab_idle,
   input  logic        pix_clk,
   input  logic        pix_rst_n,
   output logic [63:0] pix_sample_pos,
@@ -17,7 +18,8 @@
   output logic        pix_config_valid,
   output logic        pix_capture_waiting,
   input  logic        pix_capture_allow,
-  input  logic [2:0]  pix_error_event
+  input  logic [2:0]  pix_error_event,
+  input  logic        pix_idle
 );
 
   // A request that falls can still be captured, and acknowledged, by the pix side for about
@@ -103,6 +105,15 @@
     .q     (fab_config_valid)
   );
 
+  // Unlike CONFIG_VALID, IDLE is cleared by fab reset, so a read right after the release shows 0
+  // until the synchronizer has taken the pix state.
+  pis_sync u_idle_sync (
+    .clk   (fab_clk),
+    .rst_n (fab_rst_n),
+    .d     (pix_idle),
+    .q     (fab_idle)
+  );
+
   // pix side: capture between waves
   pis_sync u_request_sync (
     .clk   (pix_clk),
--- a/rtl/pis_slot_alloc.sv
+++ b/rtl/pis_slot_alloc.sv
@@ -9,7 +9,8 @@
   output logic       pool_over_hold,
   output logic       pool_over_retire,
   output logic       free_valid,
-  output logic [3:0] free_slot
+  output logic [3:0] free_slot,
+  output logic       idle_q
 );
 
   // Messages leave in wave open order, so slots come back in the order in which they were
@@ -65,11 +66,27 @@
     pool_over_retire = reserve ? held_above_16 : held_above_17;
   end
 
+  logic [4:0] reserved_next;
+
+  assign reserved_next = reserved_held + 5'(reserve);
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       reserved <= 5'd0;
     end else begin
-      reserved <= reserved_held + 5'(reserve);
+      reserved <= reserved_next;
+    end
+  end
+
+  // no wave at the port
+  // The zero test takes the count's next state, so a quad that opens a wave clears idle_q at its
+  // own edge, and a wave that opens as the last message is taken leaves no gap. A taken message
+  // counts one edge late, through retire_q, since wc_ready must not reach this adder.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      idle_q <= 1'b0;
+    end else begin
+      idle_q <= reserved_next == 5'd0;
     end
   end
 
--- a/tb/galjoen_pis_tb.sv
+++ b/tb/galjoen_pis_tb.sv
@@ -108,6 +108,7 @@
     $display("%s: %0d busy checks, %0d AHB transfers (%0d ERROR), %0d configuration checks, %0d reset checks, %0d X checks",
              test_name, count_busy_checks, count_ahb, count_ahb_errors, count_config_checks, count_reset_checks,
              count_x_checks);
+    $display("%s: %0d IDLE reads judged, %0d of them due at 1", test_name, count_idle_checks, count_idle_ones);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
--- a/tb/pis_tb_drivers.svh
+++ b/tb/pis_tb_drivers.svh
@@ -32,6 +32,60 @@
 realtime pix_release_edge_time = 0;
 realtime pix_edge_time = 0;
 
+// STATUS.IDLE as the bench expects it
+// The target is what the port-side wave count gives after each pix edge, 0 from the first edge
+// in pix reset to the edge at which the release takes effect. A change is due in a read once
+// three fab edges have passed after its mark: the next pix edge after a handshake, or the edge
+// of the change itself for a reset. The fab side records at each edge whether the target has
+// settled, and a STATUS read is judged by the record of the edge that took its address phase.
+localparam int IDLE_HISTORY = 64;
+localparam int IDLE_BY_WAVES = 0;
+localparam int IDLE_BY_PIX_RESET = 1;
+
+bit idle_target = 0;
+int idle_cause = IDLE_BY_WAVES;
+bit idle_reset_edge = 1;
+bit idle_marked = 0;
+bit idle_settled = 0;
+int idle_mark_edge = -1;
+realtime idle_mark_time = 0;
+int idle_mark_fab_edges = 0;
+bit idle_settled_at [IDLE_HISTORY];
+bit idle_value_at [IDLE_HISTORY];
+int idle_cause_at [IDLE_HISTORY];
+int idle_low_fab_edges = 0;
+bit idle_release_waiting = 0;
+bit idle_release_long = 0;
+int idle_release_fab = -1;
+int idle_message_edge = -1;
+int count_idle_checks = 0;
+int count_idle_ones = 0;
+
+task automatic idle_pix_edge();
+  bit reset_edge;
+  bit target;
+  reset_edge = pix_since_release <= 2;
+  target = !reset_edge && wave_next == wave_done_next;
+  if (target != idle_target) begin
+    idle_target = target;
+    idle_cause = reset_edge ? IDLE_BY_PIX_RESET : IDLE_BY_WAVES;
+    idle_marked = 0;
+    idle_settled = 0;
+    idle_mark_edge = reset_edge || idle_reset_edge ? pix_cycle : pix_cycle + 1;
+  end
+  if (!idle_marked && pix_cycle == idle_mark_edge) begin
+    idle_marked = 1;
+    idle_mark_time = $realtime;
+    idle_mark_fab_edges = 0;
+  end
+  if (reset_edge) idle_cause = IDLE_BY_PIX_RESET;
+  idle_reset_edge = reset_edge;
+  if (pix_rst_n && pix_since_release == 2) begin
+    idle_release_waiting = 1;
+    idle_release_long = idle_low_fab_edges >= 3;
+  end
+endtask
+
 always @(posedge pix_clk) begin
   pix_cycle++;
   pix_edge_time = $realtime;
@@ -41,6 +95,7 @@
     pix_release_edge = pix_cycle;
     pix_release_edge_time = $realtime;
   end
+  idle_pix_edge();
 end
 
 // quad source
@@ -203,6 +258,7 @@
       if (quad_tvalid && quad_tready === 1'b1) last_accept_cycle = cycle;
       if (rfw_valid === 1'b1) check_write(cycle);
       else check_no_grant(cycle);
+      if (wc_valid === 1'b1 && wc_ready === 1'b1) idle_message_edge = cycle + 1;
       check_message(cycle);
     end
   end
@@ -288,6 +344,8 @@
 
 always @(posedge pix_rst_n) pix_release_time = $realtime;
 
+always @(negedge pix_rst_n) idle_low_fab_edges = 0;
+
 // fab domain edges
 
 int fab_cycle = 0;
@@ -297,11 +355,28 @@
 realtime fab_release_time = 0;
 realtime fab_edge_time = 0;
 
+// A fab edge at the very time of the mark does not count, as a flop on it takes the old value.
+task automatic idle_fab_edge();
+  if (idle_marked && !idle_settled && $realtime > idle_mark_time) begin
+    idle_mark_fab_edges++;
+    if (idle_mark_fab_edges == 3) idle_settled = 1;
+  end
+  idle_settled_at[fab_cycle % IDLE_HISTORY] = idle_settled;
+  idle_value_at[fab_cycle % IDLE_HISTORY] = idle_target;
+  idle_cause_at[fab_cycle % IDLE_HISTORY] = idle_cause;
+  if (!pix_rst_n) idle_low_fab_edges++;
+  if (idle_release_waiting && $realtime > pix_release_edge_time) begin
+    idle_release_waiting = 0;
+    idle_release_fab = fab_cycle;
+  end
+endtask
+
 always @(posedge fab_clk) begin
   fab_cycle++;
   fab_edge_time = $realtime;
   if (!fab_rst_n) fab_since_release = 0;
   else if (fab_since_release < 1000) fab_since_release++;
+  idle_fab_edge();
 end
 
 // AHB-Lite master, with another slave on the same bus
@@ -314,7 +389,7 @@
 localparam int OWNER_THIS = 1;
 localparam int OWNER_OTHER = 2;
 
-localparam logic [31:0] ID_VALUE = 32'h5049_5302;
+localparam logic [31:0] ID_VALUE = 32'h5049_5303;
 
 typedef struct packed {
   logic this_slave;
@@ -380,6 +455,39 @@
   epoch_push(reg_pos0, reg_pos1, reg_priority, reg_control);
 endtask
 
+// A read in the first two cycles after a fab release comes before the synchronizer has taken
+// the pix state. A pix reset that was low over three fab edges or more leaves IDLE at 0 at the
+// first fab edge after its release.
+task automatic check_idle(int index, logic idle);
+  int taken;
+  int entry;
+  string where;
+  taken = item_taken_edge[index];
+  if (caught_release_cycle >= 0 && taken <= caught_release_cycle + 2) begin
+    count_idle_checks++;
+    if (idle !== 1'b0)
+      fail($sformatf("IDLE reads %b in fab cycle %0d after a fab release, before the synchronizer took the pix state",
+                     idle, taken - caught_release_cycle));
+    return;
+  end
+  if (taken == idle_release_fab && idle_release_long) begin
+    count_idle_checks++;
+    if (idle !== 1'b0) fail("IDLE reads 1 at the first fab edge after a pix release");
+  end
+  if (fab_cycle - taken >= IDLE_HISTORY) begin
+    bench_fault("STATUS read judged too long after its address phase");
+    return;
+  end
+  entry = taken % IDLE_HISTORY;
+  if (!idle_settled_at[entry]) return;
+  count_idle_checks++;
+  if (idle_value_at[entry]) count_idle_ones++;
+  if (idle === idle_value_at[entry]) return;
+  where = idle_cause_at[entry] == IDLE_BY_PIX_RESET ? "during pix reset"
+          : idle_value_at[entry] ? "with no wave inside" : "while a wave is inside";
+  fail($sformatf("IDLE reads %b %s, for 1 pix and 3 fab cycles or more", idle, where));
+endtask
+
 task automatic ahb_complete(int item, bit response, logic [31:0] data);
   int index;
   ahb_request_t request;
@@ -426,7 +534,7 @@
   end
   case (request.addr)
     12'h000: expected = ID_VALUE;
-    12'h004: expected = {30'h0, data[1:0]};
+    12'h004: expected = {29'h0, data[2:0]};
     12'h008: expected = {29'h0, data[2:0]};
     12'h00C: expected = 32'h0;
     12'h010: expected = reg_pos0;
@@ -435,6 +543,7 @@
     default: expected = reg_control;
   endcase
   if (data !== expected) fail($sformatf("%s: expected %08h, seen %08h", ahb_text(request), expected, data));
+  if (request.addr == 12'h004) check_idle(index, data[2]);
 
   // no commit pending: the pix copy is one of the snapshots sent so far
   if (request.addr == 12'h004 && !data[0]) begin
--- a/tb/pis_tb_tests.svh
+++ b/tb/pis_tb_tests.svh
@@ -192,6 +192,41 @@
   wait_status(2'b00, 2'b01, "commit capture");
 endtask
 
+// STATUS read at every fab edge while polling is on, each judged for IDLE as it completes
+
+bit idle_polling = 0;
+
+task automatic idle_poll_run();
+  int item;
+  while (idle_polling) begin
+    if (request_fifo.size() == 0) ahb_queue(1, 2'b10, 0, 12'h004, 3'd2, 32'h0, 0, item);
+    fab_step();
+  end
+endtask
+
+task automatic idle_poll_start();
+  idle_polling = 1;
+  fork
+    idle_poll_run();
+  join_none
+endtask
+
+task automatic idle_poll_stop();
+  logic [31:0] value;
+  idle_polling = 0;
+  fab_step();
+  ahb_read(12'h004, value);
+endtask
+
+// every wave completed and IDLE due at 1 in a read
+task automatic wait_idle_settled(string what);
+  int start;
+  wait_source_idle();
+  start = pix_cycle;
+  while ((wave_done_next < wave_next || !idle_settled || !idle_target) && pix_cycle - start < 5000) pix_step();
+  if (!idle_settled || !idle_target) bench_fault($sformatf("%s: the block never became idle", what));
+endtask
+
 // CONTROL with FORCE_CENTER as given and random upper bits, which are not stored
 task automatic write_control(bit force_center);
   ahb_write(12'h01C, {31'(random32()), force_center});
@@ -606,6 +641,43 @@
   pix_wait(100);
 endtask
 
+// A pix reset of an idle block, read at every fab edge. With pix_clk held high across the
+// assertion IDLE keeps reading 1 until the clock runs again.
+task automatic idle_through_pix_reset(bit stopped);
+  int checks;
+  int ones;
+  traffic_stop();
+  wait_idle_settled("IDLE through a pix reset");
+  idle_poll_start();
+  repeat (4) fab_step();
+  checks = count_idle_checks;
+  ones = count_idle_ones;
+  if (stopped) begin
+    @(negedge pix_clk);
+    pix_period = 40.0;
+    @(posedge pix_clk);
+    #(1.0);
+    pix_rst_n = 0;
+    repeat (5) fab_step();
+    pix_period = pix_design_period;
+    count_reset_checks++;
+    if (count_idle_ones - ones < 4) bench_fault("IDLE through a pix reset: too few reads while pix_clk stood still");
+    pix_wait(12);
+  end else begin
+    pix_step();
+    #(pix_period * 0.2);
+    pix_rst_n = 0;
+    pix_wait(12);
+  end
+  #(pix_period * 0.2);
+  pix_rst_n = 1;
+  wait_config_ready();
+  repeat (6) fab_step();
+  idle_poll_stop();
+  if (count_idle_checks - checks < 10 || count_idle_ones == ones)
+    bench_fault("IDLE through a pix reset: too few reads judged");
+endtask
+
 task automatic test_pix_reset();
   logic [31:0] value;
   watchdog_cycles = 9000;
@@ -660,6 +732,7 @@
   busy_forced = 4'b0101;
   pix_wait(40);
   while (!next_tvalid) pix_step();
+  idle_poll_start();
   fork
     pix_reset_pulse(30);
     begin
@@ -674,6 +747,8 @@
       ahb_read(12'h01C, value);
     end
   join
+  repeat (8) fab_step();
+  idle_poll_stop();
   ready_mode = READY_RANDOM;
   busy_forced = 4'b0000;
   pix_wait(200);
@@ -696,6 +771,8 @@
   check_control(0, "after a write at the pix release");
 
   pix_reset_frees_slots();
+  idle_through_pix_reset(0);
+  idle_through_pix_reset(1);
   traffic_start();
 
   // the shortest reset, with wc_ready toggling, after a COMMIT that clears FORCE_CENTER
@@ -1035,6 +1112,27 @@
   ahb_read(12'h01C, value);
 endtask
 
+// STATUS at each of the first six fab edges after a fab release
+task automatic idle_after_fab_reset(bit idle);
+  int item;
+  int first;
+  int checks;
+  if (idle) wait_idle_settled("IDLE after a fab release");
+  checks = count_idle_checks;
+  fab_step();
+  fab_reset_pulse(4);
+  fab_step();
+  ahb_queue(1, 2'b10, 0, 12'h004, 3'd2, 32'h0, 0, first);
+  for (int i = 0; i < 5; i++) ahb_queue(1, 2'b10, 0, 12'h004, 3'd2, 32'h0, 0, item);
+  ahb_wait(item);
+  if (item_taken_edge[first % AHB_ITEMS] != caught_release_cycle + 1)
+    bench_fault($sformatf("IDLE after a fab release: first read taken at edge %0d, release at %0d",
+                          item_taken_edge[first % AHB_ITEMS], caught_release_cycle));
+  count_reset_checks++;
+  if (count_idle_checks - checks < (idle ? 6 : 2)) bench_fault("IDLE after a fab release: too few reads judged");
+  wait_captured();
+endtask
+
 task automatic test_fab_reset();
   logic [31:0] value;
   int item;
@@ -1047,6 +1145,7 @@
   // through the reset
   write_into_reset_transfer(12'h01C, 32'h0000_0001);
   write_into_reset_transfer(12'h010, SPREAD_SAMPLE_POS0);
+  idle_after_fab_reset(1);
   clear_waits_out_hold_off();
   waiting_clear_dropped_by_fab_reset();
   quads_flow_through_fab_reset();
@@ -1062,6 +1161,8 @@
   busy_percent = 20;
   pix_wait(100);
 
+  idle_after_fab_reset(0);
+
   // an error bit that fab resets must leave alone
   traffic_stop();
   send_wave(MODE_RESERVED, 3, 1, COVER_MIXED);
@@ -1374,6 +1475,27 @@
   finish_test();
 endtask
 
+// An open repair into an idle block counts its wave from its own handshake, also in mode 3,
+// whose slot comes two cycles later still. The message waits, so that IDLE is due at 0.
+task automatic idle_open_repair(int trials);
+  int zeros;
+  idle_poll_start();
+  for (int trial = 0; trial < trials; trial++) begin
+    wait_idle_settled("IDLE at an open repair");
+    pix_wait(trial);
+    ready_mode = READY_LOW;
+    send_quads(trial % 2 == 0 ? MODE_RESERVED : MODE_CENTROID, 12'(random32()), 1 + trial % 3, 0, 1, COVER_MIXED);
+    wait_source_idle();
+    zeros = count_idle_checks - count_idle_ones;
+    pix_wait(40);
+    count_reset_checks++;
+    if (count_idle_checks - count_idle_ones == zeros) bench_fault("IDLE at an open repair: no read judged");
+    ready_mode = READY_HIGH;
+  end
+  wait_idle_settled("IDLE at an open repair");
+  idle_poll_stop();
+endtask
+
 task automatic test_repair();
   watchdog_cycles = 8000;
   start_test();
@@ -1408,6 +1530,8 @@
   check_error_bits("reserved mode");
   send_quads(MODE_RESERVED, 12'h0C3, 1, 0, 1, COVER_PARTIAL);
   check_error_bits("reserved mode opened by a repair");
+  idle_open_repair(6);
+  check_error_bits("open repair into an idle block");
 
   // a pause of 30 cycles after exactly four quads, then a first
   send_wave(MODE_CENTROID, 4, 0, COVER_MIXED);
@@ -1493,7 +1617,8 @@
   wait_source_idle();
   pix_wait(100);
 
-  // wc_ready toggling every cycle
+  // wc_ready toggling every cycle, with STATUS read at every fab edge
+  idle_poll_start();
   ready_mode = READY_TOGGLE;
   busy_mode = BUSY_RANDOM;
   busy_percent = 15;
@@ -1508,6 +1633,7 @@
   ready_percent = 30;
   for (int i = 0; i < 30; i++) send_wave(random_range(0, 2), random_range(5, 8), 1, COVER_MIXED);
   wait_source_idle();
+  idle_poll_stop();
 
   // all slots full of both-mode waves of eight
   busy_mode = BUSY_NONE;
@@ -1600,6 +1726,34 @@
   finish_test();
 endtask
 
+// Wave B's first quad is taken at the edge at which wave A's message is taken, which leaves the
+// wave count above zero, so IDLE must not rise in between.
+task automatic idle_wave_at_last_message(int trials);
+  int ones;
+  valid_mode = VALID_HIGH;
+  idle_poll_start();
+  for (int trial = 0; trial < trials; trial++) begin
+    wait_idle_settled("IDLE with a wave at the last message");
+    ones = count_idle_ones;
+    repeat (3) fab_step();
+    if (count_idle_ones == ones) bench_fault("IDLE with a wave at the last message: no read of the idle block judged");
+    ready_mode = READY_LOW;
+    send_wave(trial % 3, 1 + trial % 4, 1, COVER_MIXED);
+    wait_source_idle();
+    while (wc_valid !== 1'b1) pix_step();
+    pix_wait(3 + trial);
+    ready_mode = READY_HIGH;
+    send_wave((trial + 1) % 3, 8, 1, COVER_MIXED);
+    wait_source_idle();
+    count_reset_checks++;
+    if (wave_open_edge[(wave_next - 1) % RING] != idle_message_edge)
+      bench_fault($sformatf("IDLE with a wave at the last message: wave opened at edge %0d, message taken at %0d",
+                            wave_open_edge[(wave_next - 1) % RING], idle_message_edge));
+  end
+  wait_idle_settled("IDLE with a wave at the last message");
+  idle_poll_stop();
+endtask
+
 task automatic test_ahb();
   logic [31:0] value;
   logic [31:0] pattern;
@@ -1616,8 +1770,8 @@
   for (address = 12'h000; address <= 12'h01C; address += 4) begin
     ahb_read(address, value);
     count_reset_checks++;
-    if (address == 12'h000 && value !== 32'h5049_5302)
-      fail($sformatf("ID reads %08h, revision 1.1 is 50495302", value));
+    if (address == 12'h000 && value !== 32'h5049_5303)
+      fail($sformatf("ID reads %08h, revision 3.2 is 50495303", value));
     if (address == 12'h018 && value !== DEFAULT_PRIORITY) fail("PRIORITY reset value");
     if (address == 12'h01C && value !== DEFAULT_CONTROL) fail($sformatf("CONTROL reads %08h after reset", value));
   end
@@ -1751,6 +1905,9 @@
   write_control(0);
   commit_and_wait();
   for (int i = 0; i < 6; i++) send_wave(i % 3, 8, 1, COVER_PARTIAL);
+
+  // IDLE around a wave that opens as the last message is taken
+  idle_wave_at_last_message(8);
   finish_test();
 endtask
 
--- a/tests/faults/bench_faults.txt
+++ b/tests/faults/bench_faults.txt
@@ -11,3 +11,12 @@
 reset_commit_clear      ahb           COMMIT_PENDING should be 1
 quads_stop_in_fab_reset fab_reset     quads through a fab reset:
 commit_dropped          config        commits in a transfer:
+idle_from_free_bits     ahb           IDLE reads 1 while a wave is inside
+idle_from_free_bits     repair        IDLE reads 1 while a wave is inside
+idle_kept_in_pix_reset  pix_reset     IDLE reads 1 during pix reset
+idle_kept_in_pix_reset  pix_reset     IDLE reads 1 at the first fab edge after a pix release
+idle_sync_kept          fab_reset     IDLE reads 1 in fab cycle
+idle_three_stages       ahb           IDLE reads 0 with no wave inside
+idle_three_stages       fab_reset     IDLE reads 0 with no wave inside
+idle_masked_by_reset    pix_reset     IDLE reads 0 with no wave inside
+id_unchanged            ahb           ID reads 50495302
--- /dev/null
+++ b/tests/faults/id_unchanged.patch
@@ -0,0 +1,13 @@
+deliberate test bug: ID left at the value of revision 3.1
+
+--- a/rtl/pis_ahb.sv
++++ b/rtl/pis_ahb.sv
+@@ -31,7 +31,7 @@
+   localparam logic [2:0] INDEX_PRIORITY = 3'd6;
+   localparam logic [2:0] INDEX_CONTROL = 3'd7;
+ 
+-  localparam logic [31:0] ID_VALUE = 32'h5049_5303;
++  localparam logic [31:0] ID_VALUE = 32'h5049_5302;
+   localparam logic [31:0] SAMPLE_POS0_RESET = 32'hBD15_3FD1;
+   localparam logic [31:0] SAMPLE_POS1_RESET = 32'h9773_F95B;
+   localparam logic [23:0] PRIORITY_RESET = 24'hFA_C688;
--- /dev/null
+++ b/tests/faults/idle_from_free_bits.patch
@@ -0,0 +1,13 @@
+deliberate test bug: IDLE taken from the slot free bits, which trail the quad that opens a wave
+
+--- a/rtl/pis_slot_alloc.sv
++++ b/rtl/pis_slot_alloc.sv
+@@ -86,7 +86,7 @@
+     if (!rst_n) begin
+       idle_q <= 1'b0;
+     end else begin
+-      idle_q <= reserved_next == 5'd0;
++      idle_q <= given - 5'(retire_q) == 5'd0;
+     end
+   end
+ 
--- /dev/null
+++ b/tests/faults/idle_kept_in_pix_reset.patch
@@ -0,0 +1,17 @@
+deliberate test bug: the idle register is not cleared by pix reset
+
+--- a/rtl/pis_slot_alloc.sv
++++ b/rtl/pis_slot_alloc.sv
+@@ -83,11 +83,7 @@
+   // own edge, and a wave that opens as the last message is taken leaves no gap. A taken message
+   // counts one edge late, through retire_q, since wc_ready must not reach this adder.
+   always_ff @(posedge clk) begin
+-    if (!rst_n) begin
+-      idle_q <= 1'b0;
+-    end else begin
+-      idle_q <= reserved_next == 5'd0;
+-    end
++    idle_q <= reserved_next == 5'd0;
+   end
+ 
+   assert property (@(posedge clk) disable iff (!rst_n)
--- /dev/null
+++ b/tests/faults/idle_masked_by_reset.patch
@@ -0,0 +1,13 @@
+deliberate test bug: IDLE masked by the pix reset input, so it falls while pix_clk is stopped
+
+--- a/rtl/pis_cfg_cdc.sv
++++ b/rtl/pis_cfg_cdc.sv
+@@ -110,7 +110,7 @@
+   pis_sync u_idle_sync (
+     .clk   (fab_clk),
+     .rst_n (fab_rst_n),
+-    .d     (pix_idle),
++    .d     (pix_idle && pix_rst_n),
+     .q     (fab_idle)
+   );
+ 
--- /dev/null
+++ b/tests/faults/idle_sync_kept.patch
@@ -0,0 +1,13 @@
+deliberate test bug: the idle synchronizer is not cleared by fab reset
+
+--- a/rtl/pis_cfg_cdc.sv
++++ b/rtl/pis_cfg_cdc.sv
+@@ -109,7 +109,7 @@
+   // until the synchronizer has taken the pix state.
+   pis_sync u_idle_sync (
+     .clk   (fab_clk),
+-    .rst_n (fab_rst_n),
++    .rst_n (1'b1),
+     .d     (pix_idle),
+     .q     (fab_idle)
+   );
--- /dev/null
+++ b/tests/faults/idle_three_stages.patch
@@ -0,0 +1,21 @@
+deliberate test bug: a third flip-flop behind the idle synchronizer
+
+--- a/rtl/pis_cfg_cdc.sv
++++ b/rtl/pis_cfg_cdc.sv
+@@ -111,9 +111,15 @@
+     .clk   (fab_clk),
+     .rst_n (fab_rst_n),
+     .d     (pix_idle),
+-    .q     (fab_idle)
++    .q     (idle_stage)
+   );
+ 
++  logic idle_stage;
++
++  always_ff @(posedge fab_clk) begin
++    fab_idle <= idle_stage;
++  end
++
+   // pix side: capture between waves
+   pis_sync u_request_sync (
+     .clk   (pix_clk),
