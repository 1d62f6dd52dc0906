Revision 1.1: CONTROL register at 0x01C with FORCE_CENTER in bit 0, carried in the configuration
snapshot to the centroid selection; ID 0x50495302. Applied by make to the copy under
build/eco1/src (patch -p1), never to the checkout.

diff --git a/model/pis_model.py b/model/pis_model.py
index 14ecb3a..a8d0d16 100644
--- a/model/pis_model.py
+++ b/model/pis_model.py
@@ -18,6 +18,8 @@ BANK_COUNT = 4
 DEFAULT_SAMPLE_POS0 = 0xBD153FD1
 DEFAULT_SAMPLE_POS1 = 0x9773F95B
 DEFAULT_PRIORITY = 0x00FAC688
+DEFAULT_CONTROL = 0x00000000
+CONTROL_FORCE_CENTER = 0x00000001
 STANDARD_POSITIONS = ((1, -3), (-1, 3), (5, 1), (-3, -5), (-5, 5), (-7, -1), (3, 7), (7, -7))
 
 
@@ -148,14 +150,20 @@ def encode_priority(order):
     return register
 
 
+def decode_control(register):
+    """FORCE_CENTER of a CONTROL value; the other bits are not stored."""
+    return bool(register & CONTROL_FORCE_CENTER)
+
+
 @dataclass(frozen=True)
 class Config:
     positions: tuple = STANDARD_POSITIONS
     priority: tuple = tuple(range(8))
+    force_center: bool = False
 
     @classmethod
-    def from_registers(cls, sample_pos0, sample_pos1, priority):
-        return cls(decode_positions(sample_pos0, sample_pos1), decode_priority(priority))
+    def from_registers(cls, sample_pos0, sample_pos1, priority, control=DEFAULT_CONTROL):
+        return cls(decode_positions(sample_pos0, sample_pos1), decode_priority(priority), decode_control(control))
 
 
 # position selection
@@ -229,7 +237,7 @@ def offsets_of_mode(mode):
 
 def quad_samples(quad, mode, config=Config()):
     """Sample index per pixel, None where the pixel uses its center."""
-    if effective_mode(mode) == CENTER:
+    if effective_mode(mode) == CENTER or config.force_center:
         return (None,) * 4
     return tuple(select_sample(quad.mask[pixel], config.priority) for pixel in range(4))
 
diff --git a/model/test_model.py b/model/test_model.py
index 6fc42fe..5957ecd 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -199,6 +199,54 @@ def test_selection():
     check(model.quad_samples(quad, model.CENTER, config) == (None,) * 4, "center mode uses no sample")
 
 
+def test_force_center():
+    positions = ((3, -2), (-4, 5), (6, 1), (-7, -3), (2, 7), (-1, -6), (5, -5), (-8, 4))
+    priority = (6, 2, 7, 0, 5, 1, 3, 4)
+    plain = model.Config(positions, priority)
+    forced = model.Config(positions, priority, force_center=True)
+    derivatives = dict(di_dx=bits_of(Fraction(3, 4)), di_dy=bits_of(-2), dj_dx=bits_of(5),
+                       dj_dy=bits_of(Fraction(1, 8)))
+    quad = model.Quad(i=(ONE, TWO, HALF, bits_of(3)), j=(bits_of(7), HALF, ONE, TWO),
+                      mask=(0x44, 0x02, 0xC1, 0x30), **derivatives)
+    check(model.quad_samples(quad, model.CENTROID, plain) == (6, 1, 6, 5), "the order picks a sample in every pixel")
+    check(plain.force_center is False and model.Config().force_center is False, "FORCE_CENTER is clear by default")
+
+    # every pixel of a forced wave takes its center, as a pixel with mask 0xFF does
+    covered = model.Quad(i=quad.i, j=quad.j, mask=(0xFF,) * 4, **derivatives)
+    centers = model.quad_words(quad, model.CENTER, plain)
+    for mode in (model.CENTROID, model.BOTH):
+        samples = model.quad_samples(quad, mode, forced)
+        check(samples == (None,) * 4, f"forced samples in mode {mode}: {samples}")
+        words = model.quad_words(quad, mode, forced)
+        check(words == model.quad_words(covered, mode, plain), f"forced words in mode {mode} equal a covered quad's")
+        check(words[0] == centers[0] and words[1] == centers[1], f"forced centroid words in mode {mode} are centers")
+        check(words != model.quad_words(quad, mode, plain), f"the bit changes the words in mode {mode}")
+        message = model.wave_complete(model.Wave(base=0, mode=mode, quads=[quad] * 8), forced)
+        check(message.sample == 0, f"forced wc_sample is 0 in mode {mode}")
+        check(message.mask == model.pack_lanes(quad.mask * 8, 8), f"forced wc_mask keeps the masks in mode {mode}")
+    words = model.quad_words(quad, model.BOTH, forced)
+    check(words[2] == words[0] and words[3] == words[1], "both mode writes the centers twice when forced")
+    check(model.quad_words(quad, model.CENTER, forced) == centers, "center mode ignores the bit")
+    check(model.quad_words(quad, model.RESERVED, forced) == centers, "reserved mode ignores the bit")
+
+    # forced centers keep the input rules and never read the derivatives
+    special = model.Quad(i=(0x00000001, 0x7FA00000, 0x80000003, PINF), j=(0xFF800001, ONE, 0x807FFFFF, NINF),
+                         di_dx=QNAN, di_dy=PINF, dj_dx=NINF, dj_dy=0x7FA00000, mask=(0x01, 0x80, 0x5A, 0x3C))
+    words = model.quad_words(special, model.BOTH, forced)
+    check(words[2] == (0x00000000, QNAN, 0x80000000, PINF), f"forced special I values {words[2]}")
+    check(words[3] == (QNAN, ONE, 0x80000000, NINF), f"forced special J values {words[3]}")
+    check(model.quad_words(special, model.BOTH, plain)[2][0] == QNAN, "unforced, the NaN derivative reaches pixel 0")
+
+    # only bit 0 of CONTROL is stored
+    for control, expected in ((0x0, False), (0x1, True), (0xFFFFFFFE, False), (0xFFFFFFFF, True), (0x80000001, True)):
+        config = model.Config.from_registers(model.DEFAULT_SAMPLE_POS0, model.DEFAULT_SAMPLE_POS1,
+                                             model.DEFAULT_PRIORITY, control)
+        check(config.force_center is expected, f"CONTROL {control:#010x} gives FORCE_CENTER {expected}")
+    check(model.Config.from_registers(model.DEFAULT_SAMPLE_POS0, model.DEFAULT_SAMPLE_POS1, model.DEFAULT_PRIORITY)
+          == model.Config(), "the reset registers give the default configuration")
+    check(model.DEFAULT_CONTROL == 0, "CONTROL resets to 0")
+
+
 def test_configuration():
     check(model.decode_positions(model.DEFAULT_SAMPLE_POS0, model.DEFAULT_SAMPLE_POS1)
           == model.STANDARD_POSITIONS, "reset SAMPLE_POS decode to the standard pattern")
diff --git a/rtl/galjoen_pis.sv b/rtl/galjoen_pis.sv
index 8ffcd04..b1e79c8 100644
--- a/rtl/galjoen_pis.sv
+++ b/rtl/galjoen_pis.sv
@@ -62,6 +62,7 @@ module galjoen_pis #(
   // configuration registers and crossing
   logic [63:0] fab_sample_pos;
   logic [23:0] fab_priority;
+  logic        fab_force_center;
   logic        fab_commit;
   logic        fab_commit_pending;
   logic        fab_config_valid;
@@ -69,6 +70,7 @@ module galjoen_pis #(
   logic [2:0]  fab_error_clear;
   logic [63:0] pix_sample_pos;
   logic [23:0] pix_priority;
+  logic        pix_force_center;
   logic        pix_config_valid;
   logic        pix_capture_waiting;
   logic        pix_capture_allow;
@@ -89,6 +91,7 @@ module galjoen_pis #(
     .ahb_hresp      (ahb_hresp),
     .sample_pos     (fab_sample_pos),
     .priority_order (fab_priority),
+    .force_center   (fab_force_center),
     .commit         (fab_commit),
     .commit_pending (fab_commit_pending),
     .config_valid   (fab_config_valid),
@@ -101,6 +104,7 @@ module galjoen_pis #(
     .fab_rst_n           (fab_reset_n),
     .fab_sample_pos      (fab_sample_pos),
     .fab_priority        (fab_priority),
+    .fab_force_center    (fab_force_center),
     .fab_commit          (fab_commit),
     .fab_commit_pending  (fab_commit_pending),
     .fab_config_valid    (fab_config_valid),
@@ -110,6 +114,7 @@ module galjoen_pis #(
     .pix_rst_n           (pix_reset_n),
     .pix_sample_pos      (pix_sample_pos),
     .pix_priority        (pix_priority),
+    .pix_force_center    (pix_force_center),
     .pix_config_valid    (pix_config_valid),
     .pix_capture_waiting (pix_capture_waiting),
     .pix_capture_allow   (pix_capture_allow),
@@ -204,6 +209,7 @@ module galjoen_pis #(
     .rst_n           (pix_reset_n),
     .sample_pos      (pix_sample_pos),
     .priority_order  (pix_priority),
+    .force_center    (pix_force_center),
     .token_ready     (token_ready),
     .token_valid     (token_valid),
     .token_quad      (token_quad),
diff --git a/rtl/pis_ahb.sv b/rtl/pis_ahb.sv
index 0e14ec3..79bb57c 100644
--- a/rtl/pis_ahb.sv
+++ b/rtl/pis_ahb.sv
@@ -13,6 +13,7 @@ module pis_ahb (
   output logic        ahb_hresp,
   output logic [63:0] sample_pos,
   output logic [23:0] priority_order,
+  output logic        force_center,
   output logic        commit,
   input  logic        commit_pending,
   input  logic        config_valid,
@@ -27,8 +28,9 @@ module pis_ahb (
   localparam logic [2:0] INDEX_SAMPLE_POS0 = 3'd4;
   localparam logic [2:0] INDEX_SAMPLE_POS1 = 3'd5;
   localparam logic [2:0] INDEX_PRIORITY = 3'd6;
+  localparam logic [2:0] INDEX_CONTROL = 3'd7;
 
-  localparam logic [31:0] ID_VALUE = 32'h5049_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5049_5302;
   localparam logic [31:0] SAMPLE_POS0_RESET = 32'hBD15_3FD1;
   localparam logic [31:0] SAMPLE_POS1_RESET = 32'h9773_F95B;
   localparam logic [23:0] PRIORITY_RESET = 24'hFA_C688;
@@ -43,6 +45,7 @@ module pis_ahb (
   logic [31:0] sample_pos0;
   logic [31:0] sample_pos1;
   logic [23:0] priority_value;
+  logic        control;
 
   // address phase
   logic       transfer;
@@ -57,7 +60,7 @@ module pis_ahb (
   assign unused_transfer_type = ahb_htrans[0];
   assign transfer = ahb_hsel && ahb_htrans[1];
   assign index = ahb_haddr[4:2];
-  assign mapped = ahb_haddr[11:5] == 7'd0 && index != 3'd7 && ahb_haddr[1:0] == 2'd0;
+  assign mapped = ahb_haddr[11:5] == 7'd0 && ahb_haddr[1:0] == 2'd0;
   assign read_only = index == INDEX_ID || index == INDEX_STATUS;
   assign legal = mapped && ahb_hsize == 3'd2 && !(ahb_hwrite && read_only);
 
@@ -66,6 +69,7 @@ module pis_ahb (
   logic [31:0] sample_pos0_next;
   logic [31:0] sample_pos1_next;
   logic [23:0] priority_next;
+  logic        control_next;
 
   assign write_now = write_pending && ahb_hready;
   assign commit = write_now && write_index == INDEX_COMMIT && ahb_hwdata[0];
@@ -73,6 +77,7 @@ module pis_ahb (
   assign sample_pos0_next = (write_now && write_index == INDEX_SAMPLE_POS0) ? ahb_hwdata : sample_pos0;
   assign sample_pos1_next = (write_now && write_index == INDEX_SAMPLE_POS1) ? ahb_hwdata : sample_pos1;
   assign priority_next = (write_now && write_index == INDEX_PRIORITY) ? ahb_hwdata[23:0] : priority_value;
+  assign control_next = (write_now && write_index == INDEX_CONTROL) ? ahb_hwdata[0] : control;
 
   // read mux
   // A read whose address phase meets the end of a write data phase is given the written value,
@@ -87,6 +92,7 @@ module pis_ahb (
       INDEX_SAMPLE_POS0: read_value = sample_pos0_next;
       INDEX_SAMPLE_POS1: read_value = sample_pos1_next;
       INDEX_PRIORITY: read_value = {8'd0, priority_next};
+      INDEX_CONTROL: read_value = {31'd0, control_next};
       default: read_value = 32'd0;
     endcase
   end
@@ -129,10 +135,12 @@ module pis_ahb (
       sample_pos0 <= SAMPLE_POS0_RESET;
       sample_pos1 <= SAMPLE_POS1_RESET;
       priority_value <= PRIORITY_RESET;
+      control <= 1'b0;
     end else begin
       sample_pos0 <= sample_pos0_next;
       sample_pos1 <= sample_pos1_next;
       priority_value <= priority_next;
+      control <= control_next;
     end
   end
 
@@ -141,5 +149,6 @@ module pis_ahb (
   assign ahb_hresp = response && fab_rst_n;
   assign sample_pos = {sample_pos1, sample_pos0};
   assign priority_order = priority_value;
+  assign force_center = control;
 
 endmodule
diff --git a/rtl/pis_cfg_cdc.sv b/rtl/pis_cfg_cdc.sv
index 06218b5..b7514b8 100644
--- a/rtl/pis_cfg_cdc.sv
+++ b/rtl/pis_cfg_cdc.sv
@@ -3,6 +3,7 @@ module pis_cfg_cdc (
   input  logic        fab_rst_n,
   input  logic [63:0] fab_sample_pos,
   input  logic [23:0] fab_priority,
+  input  logic        fab_force_center,
   input  logic        fab_commit,
   output logic        fab_commit_pending,
   output logic        fab_config_valid,
@@ -12,6 +13,7 @@ module pis_cfg_cdc (
   input  logic        pix_rst_n,
   output logic [63:0] pix_sample_pos,
   output logic [23:0] pix_priority,
+  output logic        pix_force_center,
   output logic        pix_config_valid,
   output logic        pix_capture_waiting,
   input  logic        pix_capture_allow,
@@ -34,6 +36,7 @@ module pis_cfg_cdc (
   logic [2:0]  config_hold_off;
   logic [63:0] holding_sample_pos;
   logic [23:0] holding_priority;
+  logic        holding_control;
   logic        config_idle;
   logic        load;
   logic        resend;
@@ -78,6 +81,7 @@ module pis_cfg_cdc (
     if (load) begin
       holding_sample_pos <= fab_sample_pos;
       holding_priority <= fab_priority;
+      holding_control <= fab_force_center;
     end
   end
 
@@ -124,6 +128,7 @@ module pis_cfg_cdc (
     if (capture) begin
       pix_sample_pos <= holding_sample_pos;
       pix_priority <= holding_priority;
+      pix_force_center <= holding_control;
     end
   end
 
diff --git a/rtl/pis_select.sv b/rtl/pis_select.sv
index 912f7c9..4b63588 100644
--- a/rtl/pis_select.sv
+++ b/rtl/pis_select.sv
@@ -6,6 +6,7 @@ module pis_select #(
 
   input  logic [63:0]          sample_pos,
   input  logic [23:0]          priority_order,
+  input  logic                 force_center,
 
   output logic                 token_ready,
   input  logic                 token_valid,
@@ -67,7 +68,7 @@ module pis_select #(
         position[p] = position[p] | ({8{first[p][j]}} & entry_position[j]);
         sample[p] = sample[p] | ({3{first[p][j]}} & priority_order[3*j +: 3]);
       end
-      use_center[p] = !centroid_mode || mask[p] == 8'hff || mask[p] == 8'h00 || hit[p] == 8'd0;
+      use_center[p] = !centroid_mode || force_center || mask[p] == 8'hff || mask[p] == 8'h00 || hit[p] == 8'd0;
       offset[8*p +: 8] = use_center[p] ? 8'd0 : position[p];
       samples[3*p +: 3] = use_center[p] ? 3'd0 : sample[p];
     end
diff --git a/design.json b/design.json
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
+    "build/eco1/src/rtl/pis_clock_gate.sv",
+    "build/eco1/src/rtl/pis_sync.sv",
+    "build/eco1/src/rtl/pis_reset_sync.sv",
+    "build/eco1/src/rtl/pis_sram_128x64.sv",
+    "build/eco1/src/rtl/pis_ahb.sv",
+    "build/eco1/src/rtl/pis_cfg_cdc.sv",
+    "build/eco1/src/rtl/pis_input.sv",
+    "build/eco1/src/rtl/pis_slot_alloc.sv",
+    "build/eco1/src/rtl/pis_select.sv",
+    "build/eco1/src/rtl/pis_eval_lane.sv",
+    "build/eco1/src/rtl/pis_eval_array.sv",
+    "build/eco1/src/rtl/pis_stage.sv",
+    "build/eco1/src/rtl/pis_sched.sv",
+    "build/eco1/src/rtl/pis_export.sv",
+    "build/eco1/src/rtl/pis_complete.sv",
+    "build/eco1/src/rtl/galjoen_pis.sv"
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
+    "files": ["sim/fakeregfile_128x64.sv", "build/eco1/src/tb/galjoen_pis_tb.sv"],
+    "inc": ["build/eco1/src/tb"],
+    "data": ["build/eco1/src/tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
@@ -48,7 +48,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/pis_model.py",
+  "model": "build/eco1/src/model/pis_model.py",
   "macros": ["fakeregfile_128x64"],
   "platform": "asap7",
   "flow": {"config": "flow/stages.mk", "sdc": ["constraints/galjoen_pis.func.sdc"]},
