Galjoen-PIS specification
=========================

Galjoen-PIS is the pixel input staging unit of one shader engine. It accepts one 2x2 quad a
pix_clk cycle from the rasterizer, chooses each pixel's interpolation position, recomputes the
barycentric coordinates I and J at that position, gathers the 32 lanes of a wave in staging
memory and writes them to the vector register file one half-row (16 lanes) at a time, when the
target bank is free. A wave-complete message then reports the wave's coverage to the shader
sequencer. Configuration arrives over AHB-Lite on fab_clk.

The GPU holds eight copies, and the block is hardened once as one hard macro on ASAP7 with a
period of 909 ps (1.1 GHz at SS, 0.63 V, 100 C) from revision 3.0 on, and of 1,042 ps (0.96 GHz)
up to release 2.1. It holds nine fakeregfile_128x64 macros and
more standard cells than the requirements estimate (see `Cell and flip-flop budget`_). The ports,
the register map and all behaviour seen at them are defined in the Galjoen-PIS interface, which
governs where this document differs. This document gives the design behind them, its floorplan
and clocking, and the derivation of its sizes and margins.

Design
------

The top module is galjoen_pis. Its one parameter is EVAL_LANES, the number of evaluation lanes,
admitted from 6 to 8. Its default is 6, the count chosen after the first synthesis (see
`Evaluation lanes`_), and the delivered block is built at that count.

=========================== ================= ========================== =====================================
Unit                        Module            Instance                   Function
=========================== ================= ========================== =====================================
input stage                 pis_input         u_input                    skid register, wave open, close and
                                                                         repair rules
wave-slot allocator         pis_slot_alloc    u_alloc                    free list of the 16 wave slots
position selector           pis_select        u_select                   coverage class, first covered sample
                                                                         in priority order, sx and sy lookup
evaluation array            pis_eval_array    u_eval                     EVAL_LANES fused evaluations a cycle
                            (pis_eval_lane)
staging transpose           pis_stage         u_stage                    write rotate, eight staging macros,
                                                                         read rotate
bank scheduler              pis_sched         u_sched                    half-row tracking, bank queues, grant
                                                                         loop
export                      pis_export        u_export                   write-port output registers, zero fill
wave completion             pis_complete      u_complete                 mask macro, message buffers, slot
                                                                         release
AHB registers               pis_ahb           u_ahb                      register file on fab_clk
configuration crossing      pis_cfg_cdc       u_cdc                      configuration transfer, status
                                                                         synchronizers
reset synchronizers         pis_reset_sync    u_pix_reset, u_fab_reset   asynchronous assertion, synchronized
                                                                         release
=========================== ================= ========================== =====================================

Macros, clock gates and synchronizers stand behind the wrappers pis_sram_128x64 (the macro is
always u_macro inside it), pis_clock_gate (an ICG cell of the kit) and pis_sync (two flip-flops).
The staging macros are u_stage.gen_group[g].u_low.u_macro (bits 63:0 of lane group g) and
u_stage.gen_group[g].u_high.u_macro (bits 127:64), for g = 0 to 3, and the mask macro is
u_complete.u_mask.u_macro. Because synthesis flattens these names with a separator of its choice,
scripts find macros and cells by master name and then by name pattern.

The reset synchronizers hold the only flip-flops with an asynchronous reset, two in each
domain. Every other flip-flop takes the synchronized reset as a synchronous reset, because
ASAP7 has no scan flip-flop with an asynchronous reset, and becomes a scan flip-flop.

Pipeline
--------

Edges are counted from the edge at which a quad is accepted (edge 0). At 8 lanes each quad takes
the same path whatever its mode, with its center values carried beside the evaluation. All words
of a quad are then written in one cycle, and no two quads compete for one group's write port.

====== ================================================ ================================================
Edge   Center-mode quad                                 Centroid or both-mode quad
====== ================================================ ================================================
0      accepted into the input register                 accepted into the input register
1      coverage class registered, lanes idle            chosen sample, sx and sy registered
2      the array's input register                       the array's input register
3 to 7 center values carried beside the array, whose    five evaluation stages, center values carried
       lanes are clock gated                            beside them
8      two words rotated into the staging write         two words (centroid) or four (both) rotated into
       registers, mask word registered                  the staging write registers, mask word registered
9      words written into the staging macros, mask      same
       word into the mask macro, a closed half pushed
       into the bank queues
10     the mask word is read                            same
====== ================================================ ================================================

The table is that of the RTL at 8 lanes. The selection stage and the array's input stage both
register the quad, one edge more than the first plan, which left the staging write at edge 8.
The export of a half-row then takes three more edges (see `Scheduler and export`_). With no wait
in a bank queue, the earliest grant for a half closed by the quad of edge 0 is in cycle 9, and
its write is on the port in cycle 12.

The block is built with 6 lanes, fewer than the eight coordinates of a quad. A centroid or
both-mode quad then occupies the array for 8 / EVAL_LANES cycles on average, and quad_tready is
low for the remainder. The evaluations of consecutive quads are packed into the lanes behind a
two-quad window and a dispatch register, and each quad's results are assembled in a register
before its single staging write. A center-mode quad that finds the window empty passes it at
edge 2 and keeps the edges of the table. A centroid or both-mode quad that finds it empty is
dispatched to six lanes at edge 3 and to two at edge 4, and reaches the staging write registers
at edge 10, two edges after the table. A quad that waits behind another in the window is later
by the packing delay. At 6 lanes a half reaches the port 14 to 15 cycles after its closing quad
is accepted. Edges 0 and 1 and the export are unchanged, and writes stay in the order of
acceptance.

Waves
-----

A wave opens at a quad with first set, takes its base and mode from that quad, and closes at a
quad with last set or at its eighth quad. Quad k of a wave (k = 0 to 7) carries lanes 4k to
4k + 3. The wave is given a slot from the free list when it opens. Waves complete in the order in
which they opened, so slots return in the order in which they were given, and the free list is
kept as a ring. While no slot is free and no wave is open, quad_tready is low. A close repair
that meets a full pool is accepted, because quad_tready cannot foresee the first flag, and its
quad waits at the head of the input stage for a slot with quad_tready low behind it. A slot is released on the handshake of the
wave's message and can be given to a wave that opens at the next edge.

A half is closed when its fourth quad is accepted or when its wave closes. A wave can stay open
for any time between quads, and its first half can export while it waits.

The input stage repairs three protocol faults. Each sets a sticky bit in the ERROR register and
costs one cycle, spent while the repaired quad waits at the head of the input stage, so
quad_tready falls only when another quad is accepted behind it.

=============================== ============================================== ===============
Case                            Repair                                         ERROR bit
=============================== ============================================== ===============
first set while a wave is open  the open wave closes with the quads it holds,  CLOSE_REPAIR
                                then the quad opens a new wave
first clear with no wave open   the quad opens a wave as if first were set     OPEN_REPAIR
mode 3 in an opening quad       the wave runs in center mode                   RESERVED_MODE
=============================== ============================================== ===============

The cycle of a close repair gives the repaired close a separate pipeline slot. Without it the
old wave's second half and the new wave's first half could close in one cycle and push two
entries into one bank queue (Galjoen-PIS design review, finding 8).

A short wave writes only the halves that hold a quad. Lanes of absent quads are written as +0.0,
and their wc_mask and wc_sample fields are zero. Nothing of an earlier wave in the same slot or
message buffer can then reach the ports.

Position selection and evaluation
---------------------------------

In centroid and both modes, pis_select classifies each pixel's coverage mask. A pixel with a
mask of 0x00 or 0xFF uses its center, and its derivatives are not read. Any other pixel visits
the eight PRIORITY entries in order and uses the first sample whose mask bit is set. If no entry names a covered sample,
which an order with repeated indices allows, the pixel uses its center. In revision 1.1 a wave
whose configuration copy has CONTROL.FORCE_CENTER set treats every pixel as one with a mask of
0x00 or 0xFF. The chosen sample's sx
and sy are read from the pix side copy of SAMPLE_POS.

Each lane evaluates one coordinate, X' = X + dX/dx * sx / 16 + dX/dy * sy / 16, with a single
rounding to nearest even. The two products are exact. The lane adds the two terms nearest in
exponent exactly, aligns the pair sum and the third term to the higher of their two windows, and
adds them with guard and sticky bits, with exact zeros and exact cancellations as separate cases. A single window aligned to the largest
exponent would lose the result when the two largest terms cancel (Galjoen-PIS design review,
finding 4). Center values written to the register file pass the lane's input rules, by which a
denormal becomes zero of its sign and a NaN becomes 0x7FC00000. The reference model
(model/pis_model.py) computes the exact sum as a rational number and rounds it once, and the RTL
must match it bit for bit.

.. include:: spec/arithmetic.rst

Staging memories
----------------

Each lane group g (g = 0 to 3) is a pair of fakeregfile_128x64 macros side by side, the low one
holding bits 63:0 and the high one bits 127:64. A 128-bit word holds one register of the four
lanes of one quad, pixel p at bits 32p + 31 to 32p. Its address is {slot[3:0], half,
offset[1:0]}, which fills the 128 words of a macro. The write masks are tied to all ones because
every write covers a whole word.

Quad k has half = k[2] and position q = k[1:0]. Its word for offset r is written to group
(q + r) mod 4. For one quad the offsets go to different groups, and a quad writes each group at
most once. For one half and one offset r the four positions go to different groups, all at the
same address {slot, half, r}. One read of that address on all four groups returns the
whole half-row, with group g holding the quad at position (g - r) mod 4. This is the half-row
rotated by r, and the read rotate turns it back into lane order. The write and read rotates are
4:1 multiplexers on 512 bits.

The mask macro holds, at {slot, k}, the four coverage masks and the four chosen sample indices
of a quad (44 of its 64 bits). Its write port is used by each quad at edge 8, and its read port
belongs to pis_complete.

A word is never read in the cycle in which it is written, because a half-row is eligible one
cycle after the last write of its half. The wrapper's simulation model returns X for a read of a
word that is being written at the same edge, and the testbench fails on such a collision. A slot's
words are overwritten only by the next wave in that slot, after its message has been taken and
hence after all of its half-rows have left.

Scheduler and export
--------------------

When a half closes, one entry {slot, half, offset} for each offset of the wave's mode is pushed
into the queue of bank (base + offset) mod 4. The two or four offsets of a wave lie in different
banks, and only one half closes in a cycle, which limits each queue to one entry a cycle. Each
queue holds 32 entries, one for each half of each slot, and cannot overflow. It keeps its head
in a register.

rf_busy is registered at the port as busy_q. In each cycle the scheduler takes the banks whose
queue head is valid and whose busy_q bit is clear, grants one of them in round-robin order
(starting after the bank granted last), pops it and drives its address and read enable onto the
read ports of all eight staging macros. This loop runs from busy_q, the heads and the
round-robin pointer through the pick and the address multiplexer to the macro pins, and back to
the head and pointer registers, in one cycle. It is the critical path of the design. It cannot
be pipelined, because grants must issue back to back and the register file publishes the busy
state only five cycles ahead of a write.

====== ===================================================================
Edge   Export of one half-row
====== ===================================================================
t      rf_busy captured in busy_q
t+1    grant made in cycle t, read address and read enable captured
t+2    macro read data captured in registers beside the macros
t+3    rotated, zero-filled half-row captured in the output registers
====== ===================================================================

The write is on the port in cycle t+3, four cycles after the cycle in which rf_busy showed the
bank free. This latency is fixed, one less than the register file's limit of five. The spare
cycle could hold a repeater stage between the macros and the east edge, but using it changes
the fixed latency in the interface to five cycles.

pis_export fills the lanes of quads that the wave does not contain with zeros, using the wave's
quad count, because the staging words at those positions still hold an earlier wave's data.

Wave completion
---------------

pis_complete serves waves in the order in which they opened. A wave completes when all of these
hold: it is closed, none of its half-rows is queued or in flight between the grant and the port,
and all of its mask words have been read. Completion is a state, not an event. A wave closed
by a repair long after its last write completes in the same way as any other, also when its
second half holds no quad.

Each mask word is read one cycle after it is written, into one of three 352-bit message buffers
(256 bits of masks and 96 of sample indices) that are assigned to waves in order. The read port
reads one word a quad, as fast as the write port writes them. A wave whose buffer is not yet
free has its remaining words read as soon as a buffer is released, and its words wait in the
mask macro meanwhile. Three buffers are needed because the oldest message can wait for wc_ready
while the next wave waits for its last exports, which trail its last write by at least four
cycles, and a third wave is being read.

wc_valid rises at the earliest in the second cycle after the wave's last write (cycle n+2 for a
last write in cycle n). The message is taken at an edge at which wc_valid and wc_ready are both
high, and that edge releases the slot and the buffer. wc_ready is used in its own cycle (next
state of wc_valid, buffer advance and slot release), because a sender that saw ready only
through a register could not drop wc_valid in time and a message would be taken twice
(Galjoen-PIS design review, finding 3).

A wave thus costs no more cycles at completion than it has quads. Its mask words take one
read cycle each, and its handshake overlaps the read-out of the next waves. A long run of
center-mode waves is accepted at one quad a cycle, which the one-buffer design of the first plan
could not do (Galjoen-PIS design review, finding 1).

Configuration and crossing
--------------------------

The AHB registers on fab_clk hold the eight sample positions, the priority order, the ERROR bits
and STATUS. A wave uses the pix side copy of SAMPLE_POS0, SAMPLE_POS1 and PRIORITY (88 bits),
which changes only by a transfer. Writing 1 to COMMIT sets STATUS.COMMIT_PENDING and asks for a
transfer. As soon as no earlier transfer is in progress, the three registers are copied into an
88-bit holding register, which fab_rst_n does not clear, and the transfer starts. Revision 1.1
adds CONTROL to the snapshot, which is then 89 bits (see Revision 1.1). Commits that
arrive during a transfer wait and are sent as one snapshot.

The transfer is a four-phase handshake through pis_sync, with the data taken from the holding
register without synchronizers.

===== =================================================== ===================================================
Step  fab side                                            pix side
===== =================================================== ===================================================
1     loads the holding register (only while the request
      and the synchronized acknowledge are both low) and
      raises the request
2                                                         sees the synchronized request high, waits for the
                                                          capture point at the port, captures the holding
                                                          register into its copy and raises the acknowledge
3     sees the synchronized acknowledge high, lowers the
      request and clears COMMIT_PENDING unless a later
      COMMIT waits
4                                                         sees the synchronized request low and lowers the
                                                          acknowledge
5     sees the synchronized acknowledge low, and may
      start the next transfer
===== =================================================== ===================================================

The capture point is judged at the port. pis_input allows a capture in a cycle in which
quad_ready is 0, no wave is open at the port, its skid register is empty and the head of the
input stage is empty or its quad leaves in that cycle, and the copy is loaded at the edge that
ends that cycle. The position selector reads the copy as each quad leaves the head, so every quad
accepted before the capture edge uses the old copy and every quad accepted after it the new one,
in the order in which the port accepted them. While a transfer waits, quad_ready is held low from
the edge that accepts a wave's last quad until the capture. Repair cycles, a close repair waiting
for a slot and a full evaluation array can keep quads in the input stage for several cycles, and
the capture waits for them, because one judged at the head of the input stage would fall inside
a wave that the port had already opened. The cycles that the capture costs at quad_tready are given in the
Galjoen-PIS interface, section Quad input.

The pix side captures only while its synchronized request is high, and a capture still waiting
for its point is cancelled when the request falls. The holding register does not change from
step 1 until the acknowledge reads low at step 5, which is after the last edge at which the pix
side can capture. A capture therefore takes one stable snapshot. Because the copy changes only
between waves at the port, a wave uses one configuration from its first quad to its last.

A fab reset alone returns the AHB registers to their reset values and lowers the request, but
leaves the holding register and the pix side alone. A capture already made stands, and one
still waiting for its point is cancelled. After the release, the fab side holds the request low
and the holding register frozen for a full round trip through both synchronizers and until the
synchronized acknowledge reads low, so that no capture can overlap a change of the holding
register. It then transfers the reset configuration as if COMMIT had been written, with
COMMIT_PENDING set until it lands. The pix copy is thus always wholly one configuration (the
old one or the reset one), and quads flow throughout. The ERROR bits live on the pix side and are
not cleared.

A pix reset alone clears the pix copy and the acknowledge, and STATUS.CONFIG_VALID, which the fab
side reads through a synchronizer, goes low. quad_tready stays low after the release until a
copy arrives. A transfer in progress is captured as usual. Otherwise the fab side, seeing
CONFIG_VALID low with no transfer in progress, sends the holding register again, which holds the
last snapshot sent. COMMIT_PENDING is not changed by this resend. If a COMMIT is waiting at that
point, for example behind the hold-off of the previous transfer, its snapshot is loaded and sent
instead, so the older snapshot does not return.

When the fab side has already raised its request before a pix reset is released, the request
synchronizer gives the request two edges after the release takes effect (edge R), the copy is
captured at edge R + 3, quad_ready is registered at edge R + 4 and the first quad is accepted at
edge R + 5.

Status and ERROR bits cross to fab_clk through two-flop synchronizers, one for each bit. An
ERROR clear crosses to the pix side the same way, and an event at the edge of the clear wins. A
clear takes effect at the third pix_clk edge after its write ends (the clear request at the fab
edge that ends the write, then the two synchronizer edges). An OPEN_REPAIR, CLOSE_REPAIR or
RESERVED_MODE event is registered from the port at the edge at which its quad is accepted and
passes two more event registers, so it sets its bit at the third edge after that acceptance,
however long the quad then waits in the input stage (repair cycles, the skid register,
back-pressure, or a close repair waiting for a slot). The fixed delay keeps the event in its
order against a clear, which the interface counts from the acceptance. After a fab reset the
clear hold-off keeps any clear back until the eighth fab_clk edge after the release takes effect.

Clock range
~~~~~~~~~~~

Either clock can run below its rated frequency, for example when the shader engine throttles
pix_clk while fab_clk stays at 400 MHz. With Tp and Tf the periods of pix_clk and fab_clk, the
crossing works for every pair of frequencies that meets these conditions:

- pix_clk is at most 0.96 GHz and fab_clk at most 400 MHz, the frequencies at which each domain is
  timed.
- Tp is at most 2.5 Tf (pix_clk at least 0.4 times fab_clk). With fab_clk at 400 MHz, pix_clk can
  be throttled down to 160 MHz.

fab_clk has no lower limit. In normal operation every request is held until it is acknowledged and
every status bit is a level, so the ratio of the clocks does not matter. The limit comes from a
pix side that still acts on a request after it has fallen. This happens after a fab reset, which
drops a request without waiting for its acknowledge, and, for the configuration, after a pix reset
that clears an acknowledge which the fab side has already seen. The pix side still holds the
request in its synchronizer and can capture or echo it at the second pix_clk edge after the fall,
so a stale acknowledge can rise up to 2 Tp after the fall. The fab side's hold-off of 7 fab_clk
cycles (HOLD_OFF) bases its next start on the acknowledge that the first synchronizer stage
samples 6 fab_clk edges after a configuration request falls, or 7 edges after the first edge of a
fab reset. A stale acknowledge that rises after that sample is taken for the acknowledge of the
next transfer, whose request can then fall before the pix side has seen it. The fall of the
request reaches the pix synchronizer through one crossing path and the stale acknowledge returns
through another, each bounded to 909 ps, so the condition is

.. code-block:: text

   2 Tp + 1.818 ns < 6 Tf

At Tp = 2.5 Tf this leaves Tf - 1.818 ns, at least 0.68 ns at 400 MHz, for the setup and
resolution of that stage. A slower fab_clk only lengthens the hold-offs. At the fast end the
snapshot reaches the pix copy within 909 ps, inside the two pix_clk cycles that pass between
the request and the capture that it causes.

Clocks and modes
----------------

============ ================ ================ ==========================================
Mode         pix_clk          fab_clk          Notes
============ ================ ================ ==========================================
func         909 ps           2,500 ps         asynchronous, each crossing bounded by
                                               set_max_delay, scan_en = 0
shift        10,000 ps        10,000 ps        scan_en = 1, both clocks in phase and
                                               timed together
============ ================ ================ ==========================================

The SDC clock names are the port names in both modes. In func either clock can run slower,
within the range given in `Clock range`_. Setup uncertainty is 31 ps and hold
uncertainty 8 ps. Port budgets count from the mean clock arrival at the registers (see `Port
budgets`_).

pix_clk enters at the southwest corner, where the engine's clock spine drops. Its tree is built
into a window of 300 to 350 ps of insertion delay at SS with at most 80 ps of skew, which the
project's clock script checks after the tree is built (see `Clock insertion and skew`_), and a
tree that is too fast is padded at its root. All gated nets are
built and balanced by the tree builder, with the clock wire RC set to M5 and a strong clock
buffer, or balanced by hand. A hand-built trunk that leaves gated branches unbalanced was
measured elsewhere on this kit at 84 ps of skew with 72 gates (Galjoen-PIS design review, finding
11). The nine macros hang on the register tree, not on a separate macro tree, so that their
clock pins arrive with the registers that drive their inputs.

Clock gates are ICG cells behind pis_clock_gate, with their test enable on scan_en, which lets all
gated registers shift in shift mode. The evaluation lanes are gated when idle and in center mode.
fab_clk has a separate small tree in the south, next to the AHB registers and the crossing.

Each reset input is asserted from a register on its own domain's clock while that clock runs,
and at any time while that clock is stopped. Its synchronizer asserts
the domain's reset at once and releases it on the second rising edge of the domain's clock.
quad_tready is the AND of quad_ready and the synchronized pix reset, and ahb_hreadyout and
ahb_hresp are each the AND of their flip-flop and the synchronized fab reset. The assertion thus
reaches each port through the clear arc of its synchronizer, a path that the constraints time
from the reset's own clock, and neither port accepts a transfer at the first edge in reset
(Galjoen-PIS interface, section Clocks and resets).

Floorplan
---------

The die is a rectangle 1.5 times as tall as it is wide, at 54% starting utilization, fixed at
RTL freeze (see `Outline`_). Signals route on M1 to M7, and M8 and M9 carry power.

========== ====== ==============================================================================
Edge       Layer  Pins
========== ====== ==============================================================================
west       M4     quad_tvalid, quad_tready, quad_tdata, in pixel order so that each lane's inputs
                  enter beside it
east       M4     rfw_*, rf_busy, wc_*, with rfw_data ordered by bit position to match the
                  staging rows
south      M5     ahb_*, pix_rst_n, fab_rst_n, fab_clk, scan_en, scan_in, scan_out
southwest  M5     pix_clk, on the south edge at the corner
========== ====== ==============================================================================

The east edge takes 896 signal pins. The 512 of rfw_data lie beside the two macro rows, about one
every 0.18 um or every fourth M4 track, and all east pins fit on M4. The west edge takes 434 and
the south edge 122 besides pix_clk.

The staging macros form a block of four columns (one a lane group) and two rows (low halves in
the south, high halves in the north) at mid-height against the export band on the east side.
The north row is flipped so that the address pins of both rows meet near mid-height. Columns 0
and 1 face each other across one pin channel and columns 2 and 3 across another, so that bit i of
all four groups lies at one height and both rotates run east and west over the macros on M6,
which the macros leave free (they block M1 to M4). The scheduler and busy_q sit between the two
channels at mid-height, the shortest reach to all eight address groups. The export registers line
the east edge. The mask macro and pis_complete lie north of the block, next to the wc_* pins,
and the AHB registers, the crossing and the reset synchronizers lie along the south edge.

The evaluation lanes take the west part of the core and the full width north and south of the
macro block, lane 0 in the south. A west band alone cannot hold them, because the macro block
with halos and channels is at least 55 um wide (Galjoen-PIS design review, finding 9). The
region widths are derived in `Region widths`_. This is a first floorplan. It is judged by the
first placement's utilization and congestion maps and by the grant-loop paths, and changed where
they show a better arrangement.

Spare cells
~~~~~~~~~~~

From revision 3.1 on, the base layers hold spare cells, so that a later revision can change a
few gates of the block in the metal and via masks alone. The spares are sized by the change that
the shader-engine driver is expected to need first, a status bit of the pix side read over AHB,
and by what a small control change takes in general:

- a pix_clk register for the new state, with its next-state term of two to five inputs (a zero
  test of the slot allocator's five-bit wave count takes two NOR2, one NAND2 and an inverter),
- a two-flop synchronizer on fab_clk and one more term in the AHB read multiplexer (an AOI22
  or OAI22 pair),
- buffers for a new wire from the middle of the core to the AHB registers on the south edge,
  about 100 um, which an x1 gate cannot drive within the slew limit.

A group therefore holds 12 cells, and two tie-low cells tie its inputs:

============= ===================== ===== ==========================================================
Kind          Cell                  Count Use
============= ===================== ===== ==========================================================
flop          SDFHx1_ASAP7_75t_R    2     register pair, a two-flop synchronizer, or two registers
nand, nor     NAND2x1, NOR2x1       2, 2  next-state and decode terms
inv           INVx1                 2     polarity
aoi22, oai22  AOI22x1, OAI22x1      1, 1  multiplexer terms
buf           BUFx2                 2     repeaters for a new wire across a region
tie           TIELOx1               2     one for the flops' data inputs, one for the gates' inputs
============= ===================== ===== ==========================================================

The flops are the design's own scan type and threshold flavour. The gates are RVT x1 cells,
which the flow may use (the xp sizes are dont_use), so that a change is timed with the cells that
synthesis would have picked. A group takes two rows of 3.24 um (1.69 um2 of cells), and the
two rows keep every pair of a group within about 3 um.

Groups stand on a grid of 25 um pitch: the core (121.4 x 184.1 um) is cut into 5 columns and
7 rows of squares of 24.3 x 26.3 um, and a square whose rows are at least half free of macros,
halos and channel blockages gets one group, near its middle. Six squares over the macro columns
are less than half free, so 29 squares hold a group, and any point of the free rows is within
about 18 um of one. Ten more groups stand beside the units whose control logic a change is most
likely to touch: four beside the AHB registers, whose flops are on fab_clk, and two each beside
the slot allocator, the scheduler and the completion unit. That gives 39 groups: 468 spare
cells and 78 ties, 66 um2 or 0.3% of the core, with 70 spare flops on pix_clk and 8 on fab_clk.

The stage spares runs after global placement. It cuts each row into bins of ten sites, marks a
bin taken where a fixed cell, a macro with its 1.08 um halo or a channel blockage covers it, and
reads from the placement how full each bin is. Each group goes into the free two-row window near
its target that has the least placed cell area, a quarter pitch of distance counting as one full
window, and a taken window and one bin around it leave the free map. Spares are placed fixed in
the orientation of their rows. Their instance names are spare_NN_KIND_I (spare_07_nand_1), with
spare_NN_tie and spare_NN_flop_tie for the ties, and the stage records each group's region,
clock and place (spares.txt in the stage's folder).

Logic spares and ties are dont_touch, so that repair neither removes nor resizes them. The spare
flops are left free, because a dont_touch flop stops the tree builder. They hang on their
region's clock, and their scan enable is scan_en and their data input is tied, so that a change
needs neither clock nor scan wiring. Scan stitching treats a group's two flops as a pair, the
first's output into the second's scan input and nowhere else, like the synchronizers, so that a
pair can become a two-flop synchronizer whose first stage feeds only its second, and no chain
turns to its lockup latch at a pair's first flop (Galjoen-PIS design review, finding 23). The
fab_clk pairs join their chain on the fab side of its lockup latch. Equivalence sees the spares
as cells that the synthesized netlist lacks and that drive nothing in the functional mode.

Power grid
----------

======== ==========================================================================
Layer    Use
======== ==========================================================================
M1, M2   followpin rails of the standard-cell rows
M5, M6   straps, with at least one VDD and one VSS strap on M5 crossing the M4
         supply stripes of each macro (8.36 um wide)
M8, M9   mesh, whose M9 straps are the block's supply pins VDD and VSS
======== ==========================================================================

Static IR drop must stay within 3% of the supply on each rail at a cell, with 1.5 mW assumed for
each macro. The drop of the shader-engine top's grid above the block's M9 pins adds to the
block's own, so the two levels share the 3%: the block holds its own drop, with the grid fed at
its M9 pins, within 1.5% a rail, and the top has the other 1.5%. Sign-off charges each macro more
than 1.5 mW, so the measured power and drop are pessimistic against that assumption (see `IR
drop`_).

Scan
----

All flip-flops except the four reset synchronizer flip-flops become SDFH scan flip-flops
after the floorplan, and 16 chains are stitched by location after the first global placement.
Chain lengths agree within 5% (the longest at most 1.05 times the shortest). Each chain takes
the flip-flops of one strip of the core, from west to east, and its ports sit on the south edge
below that strip. The layout of run route-2 holds 12,484 scan flip-flops in chains of 780 and 781.
A chain that passes between fab_clk and pix_clk registers does so once, through a lockup latch,
with its fab_clk flip-flops first. Five chains do so in that layout. No chain ends on the first
stage of a synchronizer, because the crossing check would then see that stage drive a port. SDFH
has only an inverting output, and a chain inverts the shifted data by the parity of its length.
scan_out is tied low in the RTL and driven by the chains after stitching, and scan_en gets a
buffer tree of its own.

Sizes and margins
-----------------

Cell and flip-flop budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements estimate about 48,000 standard cells at synthesis. The first plan counted them
at 8 lanes, with about 10,500 flip-flops and one lane at about 4,500 cells. The lane trials of the
first synthesis gave 60,740 to 65,474 cells (see `Evaluation lanes`_), so the planned size was
corrected to about 61,000 cells, of which about 12,500 are flip-flops. The difference lies mostly
in the registers: every register is kept for the equivalence proofs, and under the same-polarity
rule each flip-flop comes with an inverter.

The RTL frozen at commit 99e66d6 synthesizes at the default 6 lanes to 63,058 standard cells, of
which 12,488 are flip-flops (run route-2). It is larger than the trial at 6 lanes because of the
changes made since: the configuration commit, the error-clear hold-off, wave completion as a
state, zeroed coverage of absent quads and the AHB data-phase flip-flop. The size check of the
sign-off limits plans the requirements' 48,000 cells and bounds synthesis at 1.5 times that,
72,000 cells.

The first plan's flip-flop estimate by unit:

======================================= ============ =========================================
Unit                                    Flip-flops   Content
======================================= ============ =========================================
input stage                             870          skid and input registers, 2 x 434 bits
position selector                       480          registered quad, choices, sx and sy
evaluation array, 8 lanes               5,000        center values through five stages (1,280),
                                                     lane pipeline registers (about 440 a lane)
staging transpose                       1,060        write registers (550), read data (512)
bank scheduler                          960          four queues of 32 x 7 bits, heads, pointer
export                                  535          output registers
wave completion                         1,120        three 352-bit buffers, control
slot allocator, AHB, crossing           475          free list, registers, holding register,
                                                     pix copy, synchronizers
total                                   10,500
======================================= ============ =========================================

These are estimates until the first synthesis. Hold repair at the macro inputs comes on top,
because the macro model asks for 50 ps of hold at all corners (typical-only model, an estimate)
on about 720 switching inputs.

Evaluation lanes
~~~~~~~~~~~~~~~~

On the mixed-mode workload, whose waves of eight quads rotate through center, centroid and both
modes, a center wave takes 8 cycles and the others 64 / EVAL_LANES each. Three waves of 24 quads
take 8 + 128 / EVAL_LANES cycles, so the rate is 24 / (8 + 128 / EVAL_LANES) quads a cycle. The
formula counts the bypassed pixels as evaluated, so it is a lower bound.

=========== ============== ========================
EVAL_LANES  Quads a cycle  Against 0.75
=========== ============== ========================
8           1.00           meets
7           0.91           meets
6           0.82           meets
5           0.71           fails
4           0.60           fails
=========== ============== ========================

EVAL_LANES is chosen from 6 to 8 only (Galjoen-PIS design review, finding 10). After
the first synthesis it is set to the value in that range whose cell count is nearest 48,000. If
even 6 lanes lie more than 10% above 48,000, the planned size in this document is corrected, and
the design is neither padded nor cut. The export then carries 16 half-rows for every 24 quads,
two thirds of its one-a-cycle capacity at 8 lanes, which leaves room for busy banks.

============ ============= ============= ================ ==========
EVAL_LANES   Cells         Flip-flops    Cell area (um2)  Chosen
============ ============= ============= ================ ==========
8            61,472        11,556        10,871
7            65,474        13,009        11,558
6            60,740        12,488        10,919           yes
============ ============= ============= ================ ==========

The figures come from synthesis at high effort on the RTL of commit 1d638a2 (run synth-1).
Below 8 lanes the array's window and dispatch registers cost about as much as the lanes they
remove, so 6 lanes is the count nearest 48,000 by only 1.2%. No count lies near the
requirements' estimate, so the planned size is corrected above. At 6 lanes the mixed workload
measures 827 quads per 1,000 cycles (sign-off of run route-2).

Outline
~~~~~~~

Starting utilization is the cell area of the scan-replaced synthesized netlist plus the macro
area, over the core area. The outline was derived once, at RTL freeze (commit 99e66d6), from the
netlist of that RTL, and the die and core are fixed at the result in the flow settings. A later
netlist keeps the outline, and the floorplan reports the starting utilization that it gives
against 54%.

At freeze the standard cells took 9,541.5 um2 after scan replacement, with every flip-flop
counted at the size of its scan flip-flop. The nine macros of 8.36 x 33.6 um took 2,528.1 um2.
At 54% the core must hold (9,541.5 + 2,528.1) / 0.54 = 22,351 um2. With a core margin m of
2.16 um on every side and a die aspect a of 1.5, the die width W solves

  (W - 2m)(aW - 2m) = 22,351 um2,  so W = 125.67 um.

Near that solution the core width is taken in whole sites of 0.054 um, the die height is exactly
1.5 times the die width, and the core height is the whole rows of 0.27 um that fit between the
south and north margins. Of these candidates, the site count whose starting utilization is
nearest 54% is kept. The height left over below a whole row goes into the north margin.

======================================= ============ ======================================
Figure                                  First plan   At RTL freeze
======================================= ============ ======================================
cell area after scan replacement (um2)  7,000        9,541.5
macro area (um2)                        2,528        2,528.1
core width x height (um)                108 x 163    121.392 x 184.14 (2,248 sites, 682 rows)
core origin (um)                        -            (2.16, 2.16)
core area (um2)                         17,600       22,353
die width x height (um)                 -            125.712 x 188.568
die area (um2)                          -            23,705
margins (um)                            -            2.16 west, east and south, 2.268 north
starting utilization                    54%          53.995%
======================================= ============ ======================================

The freeze figures are those of the floorplan stage of run route-1, which run route-2 repeated
on the same netlist. The sign-off limits hold the die area to this outline.

Region widths
~~~~~~~~~~~~~

The floorplan derives the regions inside the fixed outline from the synthesized netlist at every
run. Synthesis names gates without their module, so each gate is credited to the unit of the
nearest register, macro or output port that it feeds, and every cell is counted at its placed
size (flip-flops at their scan size). At freeze the units took:

============================ ============
Unit                         Area (um2)
============================ ============
u_eval                       5,713.0
u_sched                      818.2
u_complete                   733.3
u_stage                      645.5
u_input                      525.4
u_export                     413.6
u_select                     343.3
u_cdc                        120.8
u_ahb                        77.7
u_alloc                      11.4
u_pix_reset, u_fab_reset     1.6
gates that feed output ports 137.8
total                        9,541.5
============================ ============

The halo is 1.08 um on every side of every macro. Each macro has 144 data inputs and 64 data
outputs on its pin edge. Every input is given room for five hold buffers (BUFx2, 0.0729 um2) and
every output for one capture flip-flop (SDFHx1, 0.3645 um2), 75.8 um2 a macro. A pin channel
serves the pin edges of two macros along 33.6 um at 55% density, so its rows are
2 x 75.8 / (33.6 x 0.55) = 8.21 um wide, 8.208 um on the site grid, and the channel is 10.368 um
with both halos. A partial blockage holds the channel rows to 17% during global placement, which
keeps the share of the hold buffers free until hold repair. The legalizer would read it as a full
blockage, so it is removed before legalization.

The macro block is four columns and two channels, with the two inner columns back to back and two
halos apart, so it is 4 x 8.36 + 2 x 10.368 + 2 x 1.08 = 56.336 um wide. The mid-height gap holds
u_sched at 60% density across that width, 818.2 / (56.336 x 0.6) = 24.21 um, rounded up to 90 rows
(24.3 um), and 26.46 um with both halos. The block is then 2 x 33.6 + 26.46 = 93.66 um tall,
centred on the core height from 47.4 to 141.06 um. The export band holds u_export, which includes the read rotate that
feeds the output registers, at 60% along the block height, 413.6 / (93.66 x 0.6) = 7.36 um, or
7.398 um on the site grid. With one halo beside the east column the block spans 58.738 to
115.074 um.

======================== ============================= ============
Region                   Size (um)                     Area (um2)
======================== ============================= ============
channel rows (4)         8.208 x 33.6                  276 each
scheduler gap rows       56.336 x 24.3                 1,369
export band              7.398 x 93.66                 693
west band                55.498 x 184.14               10,219
south of the block       65.894 x 45.24                2,981
north of the block       65.894 x 45.24, less the      2,605
                         mask macro and its halo
======================== ============================= ============

The evaluation lanes, the input stage, the selector, the write side of the staging unit, the
completion unit and the AHB registers, 8,310 um2 of cells, use the west band and the bands north
and south of the block, 15,805 um2 of core, which they fill to 53%. The mask macro stands in the
north band over the east column, next to the wave-complete pins. The unit areas and region
sizes are those of the floorplan stage on the netlist of run route-2.

Pipeline stages
~~~~~~~~~~~~~~~

A stage between two flip-flops has 1,042 - 31 = 1,011 ps. Less about 90 ps of clock-to-q and
30 ps of setup (SDFHx1, LVT, SS, derated), about 890 ps remain for logic and wire. The five
evaluation stages and the rotates are sized to this figure, which the first synthesis confirms
or corrects.

Port budgets
~~~~~~~~~~~~

The outside share of each port is fixed by the neighbours. The inside share is the period less
the outside share and the 31 ps of setup uncertainty, counted from the mean clock arrival at the
block's registers. The minimum delay of each port is 0.

=================================== =========== ========== ========= =======================================
Ports                               Clock       Period     Outside   Inside and path
=================================== =========== ========== ========= =======================================
quad_tvalid, quad_tdata             pix_clk     1,042      417       594, pin to the input register
quad_tready                         pix_clk     1,042      417       594, flip-flop AND reset to the pin
rf_busy                             pix_clk     1,042      573       438, pin to busy_q
rfw_*                               pix_clk     1,042      573       438, output registers to the pins
wc_* outputs                        pix_clk     1,042      521       490, message registers to the pins
wc_ready                            pix_clk     1,042      521       490, pin to the next state of wc_valid,
                                                                     buffer advance and slot release
ahb_* inputs and outputs            fab_clk     2,500      1,100     1,369, pins to and from the AHB
                                                                     registers
scan_in, scan_out                   shift       10,000     2,500     7,469, pins to and from the chain ends
=================================== =========== ========== ========= =======================================

wc_ready is the one input used in its own cycle, with 1,042 - 521 - 31 = 490 ps for its logic.
All other inputs pass through at most shallow logic into flip-flops next to their pins, and
all outputs come from flip-flops next to their pins.

Grant loop
~~~~~~~~~~

The loop from busy_q to the macro address pins must close in one period. Figures from the
fakeregfile_128x64 model are typical-only and are estimates.

========================================================================== ========
Item                                                                       ps
========================================================================== ========
period                                                                     1,042
setup uncertainty                                                          -31
macro address setup, 50 ps with the 10% derate of a typical-only view      -55
clock-to-q of busy_q, heads and pointer (SDFHx1, LVT, SS, 5% derate)       -90
clock arrival of the macros against the loop registers, whole skew target  -80
address distribution to eight macros spread across the block (estimate)    -120
left for the pick, the pop and the address multiplexer                     666
========================================================================== ========

The pick itself is about eight gate levels, and the loop has margin if the scheduler sits between
the channels as planned. The margin is spent by wire if the macros spread further. The paths
back to the head and pointer registers are shorter and end on flip-flop setup. The read data path
(218 ps clock-to-out, 240 ps derated) ends on registers beside the macros and has most of a
period. The ten worst grant-loop paths at each corner are recorded at the final run, split into
cell delay, wire delay and clock arrival.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The rasterizer, the register file and the sequencer are balanced at 350 ps of insertion. The
port budgets count from this block's mean arrival, and sign-off does not see a tree that is
faster than its neighbours. A tree that is d ps fast makes wc_ready arrive d ps later against
this block's clock, leaving 490 - d ps, and launches the write port d ps early against the
register file's capture, which is checked with a hold of 0 (a 250 ps tree leaves wc_ready 390
ps). The rule chosen is that every clock pin's insertion lies between 300 and 350 ps at SS, which
bounds the loss at 50 ps (440 ps for wc_ready). The tree is aimed above the middle of that
window, and a fast tree is padded at its root.

A tree for about 52,000 cells was measured at about 300 ps on this kit with the clock wire RC on
M5 and a strong clock buffer, and the 135 um trunk from the corner to the center adds about 60
ps, which lies close to the 350 ps limit. SLVT clock buffers (about 260 ps for such a tree) are
the fallback. The skew target of 80 ps holds across all registers and macros.

============================= =========== ============
Figure at SS                  Target      Measured
============================= =========== ============
pix_clk insertion delay       300 to 350  313.5 to 343.2
pix_clk skew                  80          29.7
============================= =========== ============

Measured by the project's clock check (``make checks``) over 12,258 register and macro clock
pins of the finished layout of run route-2, at SS with extracted parasitics; the mean
insertion is 327.6 ps.

IR drop
~~~~~~~

The requirements limit the static drop to 3% of the supply on each rail, 21 mV at the 0.7 V
typical corner at which sign-off computes power. The limit holds at a cell, fed from the shader
engine's supply. The top's grid and the block's grid both lie on that path and their drops add,
so the 3% is shared between the two levels. In 1.0 the block's sign-off check held the block's
own drop, with ideal supplies at its M9 pins, within the whole 3%, and the top took what the block
left. At 17 mV in the block the top would have 1.9 mV for its grid, and a typical 6 mV at the top
would put 3.7% at the block's cells (Galjoen-PIS design review, finding 13). From revision 2.0 the
limit is split: the block's sign-off check holds its own drop within 1.5% a rail (10.5 mV), and
the top's grid has the other 1.5%.

The requirements assume 1.5 mW for each macro. Sign-off charges each macro more than that, from
two sources that add. The kit's Liberty view of fakeregfile_128x64, a typical-corner view, gives
1.345 pJ of internal energy on every rising and every falling edge of rclk and of wclk. Both
clock pins toggle twice in every cycle of the workload, so they alone draw
4 x 1.345 pJ / 1.042 ns = 5.16 mW, and with leakage and data pins each instance comes to 5.31 to
5.37 mW. The sign-off limits then add 1.5 mW to each instance (power.macro_mw) on top of the
Liberty figure, not in place of it. The cells are at the power of the workload run.

=============================== ================= =======================
Power at TT (mW)                Run release-1     Macros at 1.5 mW each
=============================== ================= =======================
sequential cells                15.0              15.0
combinational cells             9.9               9.9
clock network                   5.7               5.7
nine macros                     61.4              13.5
total                           92.0              44.1
=============================== ================= =======================

The first column is the sign-off power check of run release-1 (commit b54c2a2). Of the macros'
61.4 mW, 47.9 mW comes from the Liberty view and 13.5 mW is the 1.5 mW that the limits add to each
of the nine. The second column replaces the macros' 61.4 mW by the 13.5 mW that the requirements
assume and keeps the cells' 30.6 mW. The block's power is therefore pessimistic by a factor of
92.0 / 44.1 = 2.1 against the requirements' assumption, and each macro is charged 6.8 to 6.9 mW
instead of 1.5 mW.

============================= ================ ================ ================ =================
Figure                        Block's limit    release-1        revision 2.0     Top's share
============================= ================ ================ ================ =================
block power (mW)              -                92.0             71.9             -
VDD drop                      1.5% (10.5 mV)   0.96% (6.74 mV)  0.73% (5.12 mV)  1.5% (10.5 mV)
VSS drop                      1.5% (10.5 mV)   0.92% (6.46 mV)  0.70% (4.89 mV)  1.5% (10.5 mV)
============================= ================ ================ ================ =================

Measured by the sign-off power and ir checks of run release-1 (commit b54c2a2), on the layout that
route-2 first built, and of runs r20-4, release-3 and release-4 for revision 2.0, as a static drop
with ideal supplies on the 11 VDD and 12 VSS straps on M9, which are the block's supply pins and
its feed points, each held at the supply along its whole length. In release-1 both worst points lay
at staging macros of group 1, and in revision 2.0 they lie at the mask macro, whose clock pins now
run most often. The drop is pessimistic on the same account as the power. Static drop is a sum of
the currents drawn, each with a positive weight, so with the macros at 1.5 mW each it can only be
lower. If it fell in proportion to the power (44.1 / 92.0), it would read about 0.46% (3.2 mV) on
VDD and 0.44% (3.1 mV) on VSS. These two figures are derived, not measured, because the ir check
was not run with the macros at 1.5 mW. Every figure here rests on the typical-only macro view and
is an estimate.

The top's grid must hold every M9 strap of the block within 1.5% of the supply, its share of the
limit. The sign-off command's notes on closing (``signoff help closing``), section "asap7, at
20,000 cells and more", give the drop of an M9 grid on this kit at 1.6 W/mm2 with each rail's bumps
50 um apart: 2.7% when each bump feeds the grid at one source point, and 1.3% when the feed points
lie along the straps under a 16 um pad. The block draws 3.9 W/mm2 over its die in run release-1,
3.0 W/mm2 in revision 2.0, and 1.8 to 1.9 W/mm2 in either with the macros at 1.5 mW each, so the
top's share needs its own design (Galjoen-PIS design review, finding 12).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 99e66d6, from which the route-2 layout that passed sign-off was
built.

Revision 1.1
------------

Revision 1.1 adds the CONTROL register at offset 0x01C (RW, reset 0) and changes ID to
0x50495302. CONTROL bit 0 is FORCE_CENTER, and the other bits read 0 and ignore writes. It gives
the shader-engine driver a compatibility mode, and a way to isolate centroid artifacts, in which
every pixel uses its center without a change of the priority order.

CONTROL is part of the configuration snapshot. COMMIT sends SAMPLE_POS0, SAMPLE_POS1, PRIORITY
and CONTROL together, by the capture rule, the resend after a pix reset and the STATUS bits of
Configuration and crossing. The crossing gains one holding bit (u_cdc.holding_control) and one
pix side copy bit (u_cdc.pix_force_center). In a wave whose copy has FORCE_CENTER set, every
pixel of a centroid or both mode quad takes the center for its centroid values, exactly as a
pixel with a mask of 0x00 or 0xFF, and its chosen-sample code in wc_sample is 0. The center
values, the masks and every other output are as in revision 1.0.

No port, pin, outline, clock or timing target changes. Release 1.1 (commit 089c25d) was made
as an ECO on the finished layout of 1.0, whose RTL and scripts stayed as they were so that make
still rebuilt 1.0. At that commit the RTL, reference model and testbench changes were a patch
that make applied to a copy, and an ECO script edited the finished database of 1.0. It added the
three registers and the gates that feed them, tied off the term that made word 7 an error, added
the read path of CONTROL and the new ID bits, and ORed FORCE_CENTER into the inverse of the
centroid mode where that reaches the use_center, offset and sample registers of pis_select. The
ECO had its own sign-off configuration with the limits of 1.0, a frozen table that started at
the finished layout of 1.0, and goals on the counts of added, removed and moved cells (record
eco1). Revision 2.0 carries the RTL, model and bench of 1.1 in the sources themselves.

The bench of revision 1.1 keeps the twelve runs and extends five of them. The ahb run checks the
reset values (ID 0x50495302, CONTROL 0), each bit of CONTROL written and cleared alone, a read
after a write, a burst through 0x01C, and the ERROR response to every unsupported size, unaligned
address and alias of word 7. The config run commits FORCE_CENTER and then clears it while
partly covered centroid and both waves stream in, with positions that make every covered pixel
pick a sample other than its center, and checks each wave against the copy it opened with. The
pix_reset run checks that the resend after each pix reset carries CONTROL from the snapshot and
not from the register, with CONTROL written and read in the first cycle after the release. The
fab_reset run clears FORCE_CENTER by fab reset in mid-transfer and accesses CONTROL in the first
cycle after each release. The arith run repeats its vectors in centroid and both mode under
FORCE_CENTER, with the special center values. The reference model gains the bit and checks every
written word and message.

Revision 2.0
------------

Revision 2.0 is the second full implementation. It has the function, registers and ID of 1.1,
the ports, pins, outline, floorplan regions, macro places, clock plan and limits of 1.0, and
gates the macro clocks to recover power. It was re-implemented from synthesis. The figures of
this section come from run r20-4, and the release runs release-3 and release-4, ``make signoff``
in fresh clones of commits d055c32 and d25cbcd, rebuilt that layout byte for byte and gave the
same figures.

Macro clock gates
~~~~~~~~~~~~~~~~~

The Liberty view of fakeregfile_128x64 charges 1.345 pJ on every rising and every falling edge of
rclk and of wclk, whether the port is accessed or not. In 1.0 both pins of every macro were
pix_clk itself. In 2.0 the wrapper pis_sram_128x64 puts a pis_clock_gate in front of each pin:
the write gate on wclk, enabled by the macro's write enable, and the read gate on rclk, enabled by
its read enable. Each gate's test enable is scan_en, as for every other gate, so shift opens all
of them. The enable of a gate is the same net as the enable pin of the macro, so no logic is
added in front of it. A port clocks exactly in the cycles in which it is accessed, and the
macro's behaviour at each edge is unchanged, so the block is cycle-exact with 1.1.

In the staging groups the write enable is a register output (write_enable_q). The read enable
of the eight staging macros is the grant loop's output, so the read gates' enable pins are
endpoints of the loop (see `Timing of the gates`_). The mask macro's enables are write_quad and
read_issue of the completion unit.

Duty and power
~~~~~~~~~~~~~~

A free-running clock pin draws 2 x 1.345 pJ / 1.042 ns = 2.58 mW. A gated pin draws that times
its duty, the share of cycles in which its port is enabled. The duty was measured on the workload
run of the finished netlist (``make power-by-unit``), over the cycles in which the testbench
measures throughput.

=================== =================================== ========== ==========
Port                Accesses                            Planned    Measured
=================== =================================== ========== ==========
staging write       2.67 registers a quad over 4 groups 0.55       0.552
staging read        16 half-rows for every 24 quads     0.55       0.552
mask write          one word a quad                     0.83       0.828
mask read           one word a quad                     0.83       0.828
=================== =================================== ========== ==========

The clock pins of a staging macro then draw 2.58 x (0.552 + 0.552) = 2.85 mW instead of
5.16 mW, and those of the mask macro 2.58 x (0.828 + 0.828) = 4.27 mW. Over the nine macros that
is 27.1 mW instead of 46.4 mW, 19.3 mW less, and the block was expected at 92.0 - 19.3 = 72.7 mW.
Sign-off's power check follows the activity of the gated pins in its own workload run: it charged
each staging macro 2.97 mW and the mask macro 4.45 mW before the limits' 1.5 mW an instance.

Power by unit at TT on the workload, with leakage inside the groups and the limits' 1.5 mW added
to each macro. Each column is ``make power-by-unit`` on the finished layout of its run, and its
groups sum to its total.

===================== ============= =========== ==========
Group (mW)            release-1     r20-4       change
===================== ============= =========== ==========
u_stage               57.003        38.212      -18.791
u_eval                13.386        13.212      -0.174
u_complete            8.743         7.845       -0.898
u_input               1.904         1.891       -0.013
u_sched               1.489         1.485       -0.004
u_export              1.321         1.351       +0.030
u_select              1.129         1.129       0
other units           0.276         0.274       -0.002
clock tree            5.721         5.512       -0.209
hold buffers          0.782         0.705       -0.077
port buffers          0.477         0.506       +0.029
total                 92.231        72.125      -20.106
sign-off power check  92.025        71.929      -20.096
===================== ============= =========== ==========

Of the block, u_stage holds the eight staging macros and u_complete the mask macro, so the
saving lies where the plan put it. The script's total lies within 0.3% of sign-off's, because it
reads the finish stage's parasitics and its own run of the workload. Sign-off's split of r20-4 is
sequential cells 14.8 mW, combinational cells 9.7, clock network 5.7 and macros 41.7.

The cells draw about 30 mW, and 59% of the flip-flops are behind a clock gate, nearly all of
u_eval and u_stage. The flip-flops on the free-running tree that change in fewer than 5% of the
cycles are the queue bodies of u_sched (1,267, 1.33 mW) and the message buffers of u_complete
(1,242, 1.38 mW). Gating them would save at most 2.7 mW, and those two units draw 1.5 and 1.9 mW
of cell power, so no further clock or data gating is added in 2.0. The cells' leakage is a small
part of the 1.2 mW of leakage, almost all of which is the macros' own, so threshold voltages are
not changed for power.

Clock tree
~~~~~~~~~~

The tree is built from the corner pin with the eighteen gates' clock pins off the net, as 1.0
did with the macro clock pins. Each gate is placed by query in the channel beside the macro pin
that it drives, before the placement is legalized. After the tree is built, the two gates of a
macro share a feed buffer. The feed taps the register tree near the macro and stands beside the
driver of the net that it taps, so the long wire to the gates is its own load and not the tree's.
The net, from the parent of the nearest register leaf up to three levels above, and the feed's
size are those at which the macro pins land nearest the registers of that leaf. Hung on the tree
without a feed, the gates made their pins up to 380 ps late or loaded the scheduler's branch
(record r20-clock).

============================================== ============== ==============
Figure at SS (ps)                              Target         r20-4
============================================== ============== ==============
pix_clk insertion, every register and macro    300 to 350     314.3 to 342.4
pix_clk skew                                   80             28.1
quad_* in registers, mean against release-1    within 10      -0.4
quad_tready register, mean                     within 10      +2.8
rf_busy registers, mean                        within 10      +2.0
rfw_* registers, mean                          within 10      -3.4
wc_ready registers, mean                       within 10      +3.6
wc_* out registers, mean                       within 10      +1.2
============================================== ============== ==============

Measured by ``make check-clock`` on the finished layout, with extracted parasitics and derates
off. The means of release-1 that the port rows compare with are 326.2, 325.7, 323.9, 328.1, 319.5
and 323.7 ps, from the same check on the layout of run release-1. Holding each interface within
10 ps of release-1 keeps the top's timing of the block's ports a formality (Galjoen-PIS design
review, finding 14).

Timing of the gates
~~~~~~~~~~~~~~~~~~~

A gate's clock pin sees the edge one gate delay before the macro's pin, and its enable must meet
the gate's own setup. The enables of the read gates are therefore grant-loop endpoints, and the
project's grant-path check takes its ten worst paths over the register, macro and gate ends. On
r20-4 none of the ten is a gate end at any corner. The worst gate ends have +399.3 ps at SS,
+596.5 ps at TT and +707.5 ps at FF, against +212.9, +452.3 and +584.1 ps for the loop's worst
path, which ends on a staging macro's read address. The loop had +349.1 ps at SS in release-1.
Its path in r20-4 is built of x1 and x2 cells that no repair sized, because it met timing by a
wide margin, and its cell delay is 692.7 ps against 562.1 ps in release-1. The macro pins' 50 ps
of hold are met against the gated clock, since the worst hold slack of the block at FF is
+7.2 ps.

The write enables of the staging macros are register outputs one cycle ahead of the macro, and
the mask macro's enables come from the completion unit's registers, so the write gates and the
mask gates have most of a period.

Outline and freeze
~~~~~~~~~~~~~~~~~~

The outline, core, pin sides and order, regions, macro places and orientations, layers and grid
are those of 1.0. The outline was derived from the netlist of 1.0's RTL freeze, whose cells fill
54.00% of the core. Synthesis of 2.0 gives 60,613 cells and fills 53.20% of the same core. The
floorplan check holds the first figure to 54% within 0.5 and the second to at most 54.5%.

The RTL of 2.0 is frozen at commit 94afd7a, the last commit that changed rtl/. The first layout of
2.0, r20-1, was placed from it at commit f0a019c.

Revision 3.0
------------

Revision 3.0 is the function of revision 2.1 closed at a pix_clk period of 909 ps (1.1 GHz at SS,
0.63 V, 100 C), the shader engine's faster speed grade, at which each engine takes 4.4 Gpixel/s.
It replaces 2.1 at the top without a change of floorplan or wiring. The ports, pin sides and pin
positions, the register map and ID (0x50495302), the nine macros, the outline (125.712 x
188.568 um), the floorplan regions, the IR share, the SLVT cap, the scan plan and the shift mode
are those of 2.1. fab_clk stays at 2,500 ps and the AHB budget at 1,100 ps. The baseline is
release 2.1 at commit f7a124c, and every figure of 2.1 in this section is that of its release
run, release-6, whose layout is byte for byte that of release-4. Release 2.1 stays buildable from
its own commit.

Where an earlier section gives the pix_clk period as 1,042 ps (0.96 GHz), or a budget derived from
it, revision 3.0 takes the figures of this section.

Stage budget at 909 ps
~~~~~~~~~~~~~~~~~~~~~~

A stage between two flip-flops has 909 - 31 = 878 ps. Less about 90 ps of clock-to-q and 30 ps of
setup (SDFHx1, LVT, SS, derated), about 758 ps remain for logic and wire, against 890 ps at
1,042 ps. The worst path of release-6 at SS was a lane stage with +38.8 ps at 1,042 ps, so at
909 ps the lanes miss by about 95 ps before any change. Every lane stage is therefore built to fit
758 ps in synthesis with margin (see `Evaluation lane in six stages`_). Placement regions and
sizing come before threshold swaps, and SLVT goes only on cells of paths that still fail.

Port budgets at 909 ps
~~~~~~~~~~~~~~~~~~~~~~

The outside share of each port stays at the requirements' figure in ps, because the neighbours'
clock-to-q and the top's wires between blocks do not shrink with the period. Shares scaled with
the period would assume that they do. A register-file path that used its whole 573 ps of rf_busy,
with 90 ps of clock-to-q, would still need 90 + 483 x 909 / 1,042 = 511 ps against a scaled share
of 500 ps (Galjoen-PIS design review, finding 16). The block therefore takes the whole 133 ps out
of its own shares, and the top keeps its boundary budgets.

=================================== ========= ============ ============ =======================================
Ports                               Outside   Inside at    Inside at    Path
                                              1,042        909
=================================== ========= ============ ============ =======================================
quad_tvalid, quad_tdata             417       594          461          pin to the input register
quad_tready                         417       594          461          flip-flop AND reset to the pin
rf_busy                             573       438          305          pin to busy_q
rfw_*                               573       438          305          output registers to the pins
wc_* outputs                        521       490          357          message registers to the pins
wc_ready                            521       490          357          pin to the registers whose next
                                                                        state it selects
ahb_* inputs and outputs (fab_clk)  1,100     1,369        1,369        unchanged
scan_in, scan_out (shift)           2,500     7,469        7,469        unchanged
=================================== ========= ============ ============ =======================================

Times are in ps, counted from the mean clock arrival at the block's registers, with the minimum
delay of every port at 0. All ports except wc_ready start or end at a flip-flop beside the pin,
so their inside share holds the pin wire and at most shallow logic. The worst output path of
release-6 at SS (u_complete.lane_select to wc_mask[90]) had +162.3 ps against 490 ps and would
keep about +29 ps against 357 ps.

wc_ready is used in its own cycle, since a registered ready would let one message be taken twice.
Its capture registers may sit up to 30 ps below the mean arrival that the budget counts from,
which the sign-off clock checks allow, and lose about 15 ps to the clock derate. Its logic
therefore has about 310 ps of the 357 ps (Galjoen-PIS design review, finding 17). wc_ready only
selects between next states that are formed a cycle ahead. The completion unit's registers that it
selects for stand beside the wc_* pins on the port registers' branch of the tree. quad_ready is the
port register of quad_tready on the west edge, so wc_ready crosses the block to reach it, and only
the last multiplexer in front of that register lies on its path.

=================================== ================================ ==========================================
Register                            Unit                             Next states formed ahead
=================================== ================================ ==========================================
wc_valid                            u_complete                       next wave done, or the current state
message buffer pointer and lane     u_complete                       the head buffer and the one after it
selects (head_buffer, lane_select)
slot release (retire_q)             u_alloc                          the handshake itself (wc_valid and
                                                                     wc_ready)
input ready register (quad_ready)   u_input                          ready with and without a retire (new in
                                                                     3.0, see `Ready register`_)
=================================== ================================ ==========================================

The slot release keeps the timing that the Galjoen-PIS interface states: a slot freed by a message
can be given to a wave that opens at the next edge. Changing that would be an interface change and
needs its own review.

Grant loop at 909 ps
~~~~~~~~~~~~~~~~~~~~

========================================================================== ======== ========
Item                                                                       1,042    909
========================================================================== ======== ========
period                                                                     1,042    909
setup uncertainty                                                          -31      -31
macro address setup, 50 ps with the 10% derate of a typical-only view      -55      -55
clock-to-q of busy_q, heads and pointer (SDFHx1, LVT, SS, 5% derate)       -90      -90
clock arrival of the macros against the loop registers, whole skew target  -80      -80
address distribution to eight macros spread across the block (estimate)    -120     -120
left for the pick, the pop and the address multiplexer                     666      533
========================================================================== ======== ========

The loop to the macro address pins had +212.9 ps at SS in release-6, so about +80 ps is expected
there at 909 ps before any sizing. The loop is one cycle by the register file's schedule and is not
pipelined. Its x1 and x2 cells are sized, and the scheduler keeps its place between the channels.

Power at 909 ps
~~~~~~~~~~~~~~~

Of release-6's 71.9 mW at TT on the workload, the 13.5 mW that the sign-off limits add for the nine
macros and the 1.2 mW of leakage do not depend on the clock. The other 57.2 mW is energy per cycle
and scales with the frequency. At the same activity per cycle the block draws

.. code-block:: text

   14.7 + 57.2 x 1,042 / 909 = 80.3 mW

The added lane stage costs about 1,000 flip-flops behind the lanes' clock gates (about 1.0 mW)
and one more side-band stage, which loads on every quad (about 0.7 mW), so about 82 mW is
expected before sizing. The goal holds 2.0's 75.0 mW at the same energy per cycle and scales only
its dynamic part (Galjoen-PIS design review, finding 18):

.. code-block:: text

   14.7 + (75.0 - 14.7) x 1,042 / 909 = 83.8 mW

The goal is at most 83.8 mW by the sign-off power check on the workload simulated at 909 ps, with
the limits' 1.5 mW an instance still added, so upsizing and SLVT have about 1.8 mW. If the static
drop rises in proportion to the block power, VDD reads about 0.73% x 82 / 71.9 = 0.83%, inside the
block's 1.5% share. The workload stays at 827 quads per 1,000 cycles and the center stream at
1,000, because the lanes' latency limits neither rate.

The goal is judged on power_mw of the sign-off power check. That figure is the sign-off command's,
which alone signs the block off: it extracts its own parasitics from the final layout and takes
each pin's activity from its own two-state run of the workload on the final netlist. The power by
unit (``make power-by-unit``) splits the power of the same layout by unit and by group and is read
as a share of sign-off's figure, not against the goal. On its own inputs, the finish stage's
extraction and a four-state run of the workload, it reads about 0.4% above sign-off (83.416
against 83.099 mW on the first 4.0 layout, run r40-1). The finish stage's extraction carries 9.4%
more wire capacitance, which gives +0.418 mW of switching power, and the four-state run leaves 217
never-written scheduler flops unknown, which gives -0.101 mW of internal power. Given the sign-off
run's own parasitics and activity, the script equals sign-off's figure in every group (record
power-gap).

Crossings at 909 ps
~~~~~~~~~~~~~~~~~~~

Every crossing path is bounded to one pix_clk period, 0.909 ns. The reset inputs are timed from
their own clocks (Galjoen-PIS integration notes, section Resets). The insertion window of 300 to
350 ps at SS and the 80 ps skew are unchanged, because the neighbours' trees stay balanced at
350 ps. pix_clk arrival at the port registers stays within 10 ps of
release-6's, interface by interface.

The crossings are rate-free handshakes, and the hold-off counts fab_clk cycles, so the faster
pix_clk changes no crossing rule. The clock range of `Clock range`_ holds with pix_clk at most
1.1 GHz under the same condition, 2 Tp + 1.818 ns < 6 Tf, which counts one 909 ps path for the
fall of the request and one for the return of the stale acknowledge. It leaves at least 0.68 ns
at Tp = 2.5 Tf and 400 MHz for the setup and resolution of the sampling stage. At the fast end
the snapshot reaches the pix copy within 909 ps, inside the two pix_clk cycles between the
request and the capture that it causes.

Evaluation lane in six stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In 2.1 the lane had five stages (sorted\_, summed\_, added\_, normalized\_ and out_value). The
pair's alignment, its exact sum and the comparisons that choose the frame shared the summed\_
stage, and the pair's shift into the frame lay in front of the second addition. In 3.0 the
alignment and comparisons have a stage of their own (aligned\_), and the pair sum stage also takes
the pair's frame shift. The registers of rtl/pis_eval_lane.sv carry the stage prefixes.

====== ============= ================================================================== ===========
Stage  Registers     Work                                                               Arithmetic
====== ============= ================================================================== ===========
1      sorted\_      decode of the three operands, the products as the sum of two       stage 1
                     multiples of the significand, special results, order of the terms
                     by scale, choice of the pair nearest in scale
2      aligned\_     the low term of the pair aligned in the 56-bit window with its     stage 2
                     sticky bit, the short reverse difference and the exact zero of
                     the pair, the drop rule, the anchor and the shifts of the pair and
                     the rest into the 61-bit frame, whether their order is open
3      summed\_      the exact pair sum, shifted into the frame, with the bits that the stages 2, 3
                     shift drops as its sticky bit, and the rest shifted into the frame
4      added\_       the second addition with guard and sticky, the larger operand      stage 3
                     first where that is known, the short reverse difference where the
                     order is open
5      normalized\_  leading and trailing zero counts, normalization, exponent          stage 4
6      out_value     rounding, carry, overflow, flush, special results                  stage 5
====== ============= ================================================================== ===========

The last column names the stage of section Arithmetic that holds the same rules. Every rule of that
section holds unchanged, and only its numbering of the stages is that of 2.1. A lane result is the
same bit for bit as in 2.1, which the arith run checks against the reference model.

Two counts were priority chains in 2.1 and are trees in 3.0. The trailing-zero count, used for
the low term's sticky bit, the rest's lost bits and the span of the total, halves its search in
six steps (32, 16, 8, 4, 2 and 1 bits). The leading-zero count of stage 5 takes the same halving
steps on the total itself, so that the count and the normalizing shift come from one tree. The
sticky bit of the pair's frame shift no longer counts the trailing zeros of the sum. It is the OR
of the sum under a mask of the shift, and the mask is ready before the sum.

Each stage has its own clock gate, enabled by the valid of the stage before, as in 2.1. The side
band of rtl/pis_eval_array.sv, which carries each quad's center values, tag and control beside the
lanes, is one register deeper (DEPTH 7 at 6 lanes, 6 at 8 lanes), so that a quad's centroid and
center words still reach the staging write registers in one cycle (Galjoen-PIS design review,
finding 19). At 6 lanes a side-band stage holds 340 bits: the 256 bits of center values, the
71-bit tag, the valid, the mode and center flags and the dispatch record.

Ready register
~~~~~~~~~~~~~~

quad_ready depends on the slot release, because a slot freed at a handshake can be given at the
next edge. In 2.1 the slot allocator chose the pool-full and pool-over outcomes by the retire
(wc_valid and wc_ready), and the input stage built the next state of quad_ready from them, so
wc_ready passed through that logic. In 3.0 pis_slot_alloc forms both outcomes with and without a
retire (pool_full_hold, pool_full_retire, pool_over_hold and pool_over_retire), pis_input forms
the ready state for each, and the retire selects between them in the last multiplexer in front
of quad_ready. The register's value in every cycle is that of 2.1. In release-6 the path from
wc_ready to quad_ready was already the worst setup path at TT and FF (+229.6 and +287.8 ps at
1,042 ps).

Latency
~~~~~~~

Every quad reaches the staging write registers one edge later than in 2.1, whatever its mode,
because the lanes and the side band each gained one register. At 8 lanes the evaluation takes
edges 3 to 8 of `Pipeline`_, the words are rotated into the write registers at edge 9, written at
edge 10 and the mask word is read at edge 11. The earliest grant for a half closed by the quad of
edge 0 is in cycle 10 and its write is on the port in cycle 13. At 6 lanes a centroid or both-mode
quad that finds the window empty reaches the write registers at edge 11, and a half reaches the
port 15 to 16 cycles after its closing quad is accepted. A wave holds its slot one cycle longer.

None of these is a port event. The port cycle rules stay exactly as the Galjoen-PIS interface
states them: a write in cycle n goes to a bank whose rf_busy bit was 0 in cycle n-4, a grant in
cycle m writes in cycle m+3, and a half-row reaches the port within the register file's bound of 5
cycles after the mask that cleared it. The edges of the input stage are unchanged, among them the
first quad at the fifth edge after a long pix reset and the error event at the third edge after
its quad.

Testbench at 909 ps
~~~~~~~~~~~~~~~~~~~

The testbench of 2.1 runs at the new period, with the fast end of the clock range at Tp =
0.909 ns against Tf = 25 ns. Its time precision is 100 fs (timescale 1 ns / 100 fs), so that the
half period of 454.5 ps and the planned edges of its reserved quads, which count 909 ps a cycle,
are exact. With the 1 ps precision of 2.1 the half period became 455 ps, the plans drifted by
1 ps a cycle, and the repair and fab_reset runs failed at 0.909 ns on faults of the bench itself,
on 2.1's RTL as well. In revision 3.0 the bench was locked, and its files differed from 2.1's in
the timescale line alone.

From revision 3.1 on, the bench does not depend on the ratio of the two clocks. A scenario that
mixes them takes the time at which it acts from an edge that it has observed, and counts cycles
only on the clock on which it acts. The fab_reset run's waiting-clear scenario queues two clears
of RESERVED_MODE back to back. Its reserved quad is planned from the fab edge at which the AHB
monitor takes the first clear's address phase, so that the quad's error event comes two pix edges
after the first clear has taken effect, and the quad runs beside the fab side. fab_rst_n is
asserted in the fab cycle after the second clear's data phase ends, as the monitor sees it. The
first clear's handshake then still holds the second clear, because it takes at least two fab
cycles for its acknowledge alone. In 3.0 the scenario counted four fab cycles from the queueing of
the clears and waited for its quad on pix edges first. When the quad came before the second
clear's end had been seen, the scenario resumed on the fab edge before the bench's fab cycle
count had advanced, stepped a cycle too far and reported the bench fault "waiting clear: the
reset comes too late to meet the waiting clear" at some periods, among them 0.902, 0.908, 0.910,
0.916 and 0.920 ns with fab_clk at 2.5 ns (records bench-909 and bench-ratio).

The other mixed-clock scenarios were read for the same fault, and three more points changed. A
reserved quad is handed to the quad source at a pix step, since a caller on fab_clk can stand
anywhere in the pix cycle. The pix_reset run places its CONTROL write on a fab edge that no pix
edge meets, because such an edge lies in no single pix cycle, and judges the write by the times
of that fab edge and of the pix edge at which the release took effect. In the bench's plans a pix
edge at the very time of a fab edge does not see what that fab edge changes, as in the RTL's
simulation.

The bench takes the fab_clk period as ``+fab_period_ns``, 2.5 ns by default, and ``make
bench-periods`` runs every run at each pair of BENCH_PERIODS and BENCH_FAB_PERIODS. All twelve
runs pass on the RTL at 60 pairs: pix periods of 0.900 to 0.930 ns in steps of 2 ps, 0.95, 1.0,
1.042 and 1.1 ns, each with fab periods of 2.4, 2.5 and 2.6 ns. The bench of 3.0 failed 23 of
those 720 runs, each on a bench fault. The fab_reset, pix_reset, repair and config runs also pass
at every pix period from 0.900 to 1.100 ns in steps of 1 ps at those fab periods (record
bench-ratio).

Results
~~~~~~~

The figures below are those of the release run of 3.0, release-8, which signed it off under the
release bars and rebuilt the layout of r30-3 byte for byte (records r30-layout and release-8),
against release-6 for 2.1.

Synthesis at 909 ps gave 61,316 cells with 14,228 registers, against 60,613 and 12,491 for 2.1, so
the sixth lane stage and its side band added 1,737 registers and 703 cells. With ideal clocks and
no wires the six lane stages had -12.8, +70.2, +26.9, -4.2, +46.5 and +112.6 ps at SS, and the
layout's repair closed the two that missed. The netlist fills the frozen outline at 55.6%.

Worst slack by mode and corner, in ps, by sign-off:

====== ======== ================== ==================
Mode   Corner   release-6 (1,042)  release-8 (909)
====== ======== ================== ==================
func   SS       +38.8 / +24.3      +23.5 / +18.6
func   TT       +229.6 / +15.2     +120.3 / +12.3
func   FF       +287.8 / +7.2      +167.9 / +6.5
shift  SS       +4,786.3 / +24.3   +443.5 / +18.6
shift  TT       +4,868.9 / +15.2   +597.7 / +12.3
shift  FF       +4,910.1 / +7.2    +683.4 / +6.5
====== ======== ================== ==================

Each cell gives setup and then hold. The shift mode's setup fell because the crossings' bound of
one pix period also applies there. By path class at SS, the worst ends are wc_ready to the input's
ready register (+19.5 ps), lane stage 1 (+19.8), lane stages 3 to 5 (+27.7, +30.5, +32.3), the
quad inputs (+33.9) and lane stage 2 (+42.3). wc_ready's worst path has +19.5 ps at SS, +120.7 at
TT and +173.6 at FF. The grant loop's worst path, from a scheduler head-valid bit to a staging
macro's read address, has +83.4 ps at SS against the +80 ps that the budget above expects, +314.6
at TT and +445.0 at FF (record grant_paths_release-7).

pix_clk arrives at 319.1 to 348.6 ps at SS with 29.5 ps of skew, and each port interface's mean
register arrival lies within 6.6 ps of release-6's (Galjoen-PIS integration notes, section
Revision 3.0). SLVT is 8.28% of the cells.

Power at TT on the workload is 83.15 mW against the goal of 83.8 mW, with sequential cells 18.9,
combinational cells 11.2, clock network 7.3 and macros 45.7 (13.5 of it the limits' 1.5 mW an
instance). The workload ran for 11,196 ns with pix_clk at exactly 909 ps, against 12,826 ns at
1,042 ps. The static drop is 0.86% on VDD and 0.79% on VSS, inside the
block's 1.5%.

Power by unit at TT, each column from ``make power-by-unit`` on the finished layout of its run,
and the column "scaled" is r20-4's figure with its dynamic part at 909 ps, the macros' 1.5 mW an
instance held fixed:

===================== =========== =========== =========== ==========
Group (mW)            r20-4       scaled      release-8   beyond
                      (1,042)     to 909      (909)       scaling
===================== =========== =========== =========== ==========
u_stage               38.212      42.05       41.930      -0.12
u_eval                13.212      15.15       16.744      +1.59
u_complete            7.845       8.77        9.001       +0.23
u_input               1.891       2.17        2.198       +0.03
u_sched               1.485       1.70        1.699       -0.00
u_export              1.351       1.55        1.571       +0.02
u_select              1.129       1.29        1.309       +0.02
other units           0.274       0.31        0.301       -0.01
clock tree            5.512       6.32        7.142       +0.82
hold buffers          0.705       0.81        0.977       +0.17
port buffers          0.506       0.58        0.602       +0.02
total                 72.125      80.70       83.472      +2.77
sign-off power check  71.929      -           83.150      -
===================== =========== =========== =========== ==========

The speed grade cost 11.3 mW, 8.6 of it the clock rate itself. Of the 2.8 mW beyond it, 1.6 lies
in u_eval, whose sixth stage holds 1,737 more registers behind the lanes' clock gates, and 0.8 in
the clock tree, which drives them and whose port branches were sized. The script reads 0.39% above
sign-off, since it runs its own workload simulation on the finished stage's parasitics. On the
same layout in release-7, with the bench's clock at 910 ps, the script read 83.517 mW (record
release-7).

The workload reaches 827 quads per 1,000 cycles on the RTL and on the final netlist, and the
center stream 1,000, as in 2.1.

Revision 3.2
------------

Revision 3.2 adds STATUS bit 2, IDLE, and reads ID as 0x50495303 (Galjoen-PIS interface, section
Idle status (revision 3.2)). It is made as a metal-only change on the released layout of 3.1: the
RTL, bench and model changes are the patch eco/rev3_2.patch, which make applies to a copy of 3.1's
sources, and the layout change is the stage eco32 on 3.1's routed database.

idle_q is loaded each pix cycle with the zero test of the slot allocator's ``reserved`` count at
its next state, which rises at the handshake of a quad that opens a wave and falls one edge after
the wave-complete handshake. It is cleared by pix reset and crosses to fab_clk through a pis_sync
cleared by fab reset. STATUS returns the synchronized bit.

The stage maps the new logic onto four spare groups (see `Spare cells`_). The next-state inputs of
the ``reserved`` flops already carry the count's next state with pix reset applied, so the zero
test taps them and ors in the reset. Those bits come from the quad port through the count's adder
with 104 to 166 ps of slack at SS in 3.1's layout, the top bit last. The top bit therefore takes
one gate to idle_q, bits 1 to 3 take three and bit 0 five, with the reset beside bit 0, and idle_q
meets setup with 15 ps at SS in the flow's timing. The synchronizer is a fab_clk pair beside the
AHB registers, whose first stage feeds only the reset gate of its second stage and that stage's
scan input. STATUS bit 2 and ID bit 0 each take one more term into their read_data flop's next
state, or'ed after the existing logic with the read enable that read_data[0] to [2] share.

============================== =========== ==================================================
Part                           Spare group Cells used
============================== =========== ==================================================
zero test and idle_q           spare_34    NOR2 x2, NAND2 x2, INV, AOI22 (as NOR2), flop_1
synchronizer                   spare_30    flop_0, flop_1, NOR2 x2 (fab reset)
STATUS bit 2 term              spare_31    NAND2 x2, NOR2, INV x2, OAI22
ID bit 0 term                  spare_29    NAND2 x2, INV, OAI22
============================== =========== ==================================================

Only the 41 nets whose pins change are routed: the 18 new nets, the tapped nets, the read_data
inputs and the spares' tie nets. Every other signal net is held as special wiring while the
router runs, so that no neighbouring wire or clock trunk moves (Galjoen-PIS design review, finding
24). No cell is added, moved, removed or resized, and fill is unchanged. Before any of this the
stage compares its start with the committed digest of 3.1's released base layers and stops if
they differ (finding 25). The changed masks are M1 to M7 and V1 to V6.

The 3.2 testbench adds the IDLE and ID checks of the interface to the runs that fit them. Every
STATUS read checks IDLE against the bench's own port-side wave count, each bound is counted from
edges that the bench has seen, and scenarios open a wave at the edge at which the last message is
taken, open repairs into an idle block, reset the pix side in traffic and with pix_clk stopped,
and read in the first cycles after each reset's release (record eco32-function).

Revision 4.0
------------

Revision 4.0 is 3.2's function in the RTL, laid out again from synthesis in the shader engine's
outline, so that the next base-layer tape-out carries IDLE and ID 0x50495303 without an ECO. Its
ports, pins, pin order, register map, reset values and cycles are 3.2's (Galjoen-PIS interface,
section Idle status (revision 3.2)), and its outline, macros, clock plan, grid, spare plan and
limits are 3.1's. The 39 spare groups are free again. Revisions 3.1 and 3.2, with the ECO stage
and its patch, are built at commit 6910060.

The RTL takes eco/rev3_2.patch's changes as they were. idle_q is a register of the slot
allocator (u_alloc.idle_q), loaded each pix cycle with the zero test of the ``reserved`` count's
next state and cleared by pix reset, and it crosses to fab_clk through the pis_sync instance
u_cdc.u_idle_sync, cleared by fab reset, whose output is STATUS bit 2. The sign-off
configuration lists u_alloc.idle_q with the other status-bit synchronizers. Synthesis gives
61,004 standard cells in sign-off's count, as it did for 3.2's patched RTL, against 61,316 for
3.1's netlist.

Before any layout, the synthesized netlist is proved equal to 3.2's patched RTL, the copy that
6910060's own make rule builds from that commit's sources (Galjoen-PIS design review, finding
29). ``make fold_equiv`` takes the commit from the checkout's history and fails where it is
missing, and ``make fold_equiv_bad`` must find the difference in a copy of the reference whose ID
has bit 0 cleared (record fold-4.0).

Clock insertion at 4.0
~~~~~~~~~~~~~~~~~~~~~~

The tree stage aims its mean insertion at SS, estimated from placement, at a target, and pads the
clock port to reach it. With 3.1's target of 338 ps the first 4.0 layout (run r40-1) routed 4.7
ps faster than its estimate, and its latest pins, group 3's read-data capture flops behind their
clock gate, arrived 20 ps after the mean, at 353.7 ps. The target is therefore 331 ps:

========================== ================= =================
Figure (SS, routed)        r40-1, 338 ps     r40-2, 331 ps
========================== ================= =================
mean insertion             333.4 ps          327.5 ps
earliest, latest           319.8, 353.7 ps   313.5, 346.9 ps
skew                       33.9 ps           33.4 ps
port interfaces against    +3.1 to +7.5 ps   -2.5 to +1.9 ps
release-6
setup, SS (flow)           +24.1 ps          +25.4 ps
hold, FF (flow)            +9.5 ps           +8.9 ps
========================== ================= =================

The lower target also brings every port interface's mean register arrival back near release-6's,
from which the port budgets count.

Revision 4.1: the narrow outline
--------------------------------

Revision 4.1 lays the netlist of revision 4.0 out in a second outline, for a derivative shader
engine whose channel between rasterizer and register file is narrower. The RTL, function, ports,
register map and ID, pin edges, pin layers and pin order, macros, clock plan, spare plan, scan
plan and every sign-off limit but the outline are those of 4.0. A chip takes one outline or the
other, so module and macro keep the name galjoen_pis, and the two are kept apart by folder: the
narrow outline is built in build/narrow and its views are kept in views/narrow. In the flow the
outline is a level of its own, galjoen_pis_narrow, which the setting FLOW_LEVEL chooses and make
builds under the targets narrow_STAGE. It has its own sign-off configuration and its own locked
limits, which fix its die width and height (Galjoen-PIS design review, finding 28). Scan
stitching, repair and sizing run per layout, so each outline has its own final netlist and its own
equivalence proof (finding 30).

Narrow outline
~~~~~~~~~~~~~~

The derivative engine fixes a die of 3.1's area, twice as tall as it is wide: 108.864 x 217.728
um (23,702.6 um2), long north-south, with 3.1's margin of 2.16 um. The core is cut as 3.1's was.
The die width less both margins, 104.544 um, is exactly 1,936 sites of 0.054 um. The die height
less both margins, 213.408 um, holds 790 whole rows of 0.27 um (213.3 um), and the 0.108 um left
over goes into the north margin.

================================= ========================== ==========================
Figure                            galjoen_pis                galjoen_pis_narrow
================================= ========================== ==========================
die (um)                          125.712 x 188.568          108.864 x 217.728
core box (um)                     2.16 2.16 123.552 186.3    2.16 2.16 106.704 215.46
core (um)                         121.392 x 184.14           104.544 x 213.3
sites x rows                      2,248 x 682                1,936 x 790
margins (um)                      2.16, north 2.268          2.16, north 2.268
core area (um2)                   22,353                     22,299
freeze netlist over core          54.00%                     54.13%
4.0 netlist and macros over core  55.51%                     55.65%
================================= ========================== ==========================

The pins keep their edges, layers and order, spread over the longer west and east edges and the
shorter south edge. The west edge takes its 434 pins over 213.3 um and the east edge its 896. On
the south edge of 108.9 um the AHB group lies between 30% and 70% of the core width (89 pins over
31.4 um), the 32 scan pins stand at the middles of the 16 chain strips, 6.53 um apart, and
pix_clk is at the southwest corner, 122 pins in all at about 0.9 um on average.

The floorplan script derives every region from the outline and the unit areas, as in `Region
widths`_. The macro block (56.336 x 93.66 um) and the export band (7.02 um for u_export's
392.8 um2) are those of 4.0, and the block is centred on the taller core, from 61.98 to
155.64 um. The west band narrows and the bands north and south of the block grow, so that the
evaluation lanes keep their room:

==================================== ============================ ============================
Region (um, um2)                     galjoen_pis                  galjoen_pis_narrow
==================================== ============================ ============================
west band                            55.876 x 184.14, 10,289      39.028 x 213.3, 8,325
south of the block                   65.516 x 45.24, 2,964        65.516 x 59.82, 3,919
north of the block, less the mask    65.516 x 45.24, 2,588        65.516 x 59.82, 3,543
macro and its halo
lanes' regions in all                15,841                       15,787
==================================== ============================ ============================

The spare grid follows the core: 4 columns and 9 rows of squares of 26.1 x 23.7 um, of which
six over the macro columns are less than half free, so 30 squares hold a group. With the ten
groups beside the units that gives 40 groups, with 72 spare flops on pix_clk and 8 on fab_clk.
The 16 chains hold 894 or 895 flip-flops each, the spares counted (run narrow-7).

The first placements in this outline (runs narrow-1 and narrow-2) met the floorplan and scan
targets. Their congestion was that of 4.0's outline: no overflow after the global router's extra
iterations, and the tightest window over the west staging column at 122% (117% in 4.0). The grant
loop kept +140.5 ps at SS with ideal clocks (+157.8 ps in 4.0), and the worst path was a lane adder
of lane 4 in the north part of the west band at -15.2 ps, which the tree stage's repair closed. The
regions were therefore kept.

Clock of the narrow outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The far corner of the die lies about 326 um from the clock pin along the rows and columns, against
314 um in 4.0's outline. The tree is built as in 4.0, with the builder's clock wire RC at M5,
because it also estimates the leaves, which route on the lower layers (finding 27). After the tree
is built and padded, the long nets of pix_clk that reach no register, from the corner pin up the
core and on through the clock gates, form the trunk: every such net whose pins span at least 40 um.
The trunk nets take a rule of doubled spacing on M6 and M7, and the clock routing layers of this
level are M6 and M7, which hold every clock net that reaches no register or macro clock pin. The
trunk then routes on the upper signal layers, whose resistance is 35 to 40% below M5's. The tree
stage's timing estimates price the trunk by the layers that it takes and only the leaves by the M5
setting, so the trunk is balanced for its own layers.

The narrow outline's finished tree lands 1.5 to 6 ps later than the tree stage's own mean, where
4.0's lands about 5 ps earlier, so the narrow outline pads its tree to a mean register arrival of
323 ps in the tree stage's own timing, against 331 ps in 4.0's outline. The figure is set so that
the finished layout's mean lies near release-6's port means and its latest pin stays inside the 350
ps window. The finished clock moved by 4 to 5 ps between two trees that the builder clustered
differently from nearly the same placement, so a change that moves cells ahead of the tree is
judged again on the finished layout (record narrow-clock). The tree is judged three times by the
project's clock check: after the tree stage on placement estimates, after global routing on the
parasitics that the router's estimate writes (global_route_SS.spef in the stage's folder, against
the tree stage's database, whose netlist the router has not yet changed), and on the finished
layout.

Every port interface's mean register arrival is held within 10 ps of release-6's, as in 4.0,
because the port budgets count from that arrival and the derivative's top balances its
neighbours at 350 ps like the shader engine's (finding 26).

============================================== ============== ==============
Figure at SS (ps)                              Target         narrow-7
============================================== ============== ==============
latest pin after the tree stage, estimated     340            355.3
latest pin after global routing, estimated     -              362.5
pix_clk insertion, every register and macro    300 to 350     315.1 to 347.6
pix_clk skew                                   80             32.5
quad_* in registers, mean against release-6    within 10      +3.6
quad_tready register, mean                     within 10      +4.3
rf_busy registers, mean                        within 10      -2.6
rfw_* registers, mean                          within 10      +5.5
wc_ready registers, mean                       within 10      +5.2
wc_* out registers, mean                       within 10      +1.7
============================================== ============== ==============

Measured by ``make check-clock CHECK_LEVEL=galjoen_pis_narrow``, derates off. The first two rows
take the tree stage's database with placement estimates and with the global router's estimates,
the others the finished layout with extracted parasitics. The aim of 340 ps after the tree stage
is not met. The estimates there lie 7.7 ps (placement) and 14.9 ps (global route) above the
finished figure, and the tree's tail is broad, so a tree that met the aim would finish with its
port means 10 to 21 ps below release-6's (record narrow-clock). On the tree stage of release-14,
3,031 of 14,060 register pins lie more than 5.3 ps above the mean, half of them on branches that
no clock gate reaches, and faster clock gates on the latest gated branches bring the tail at most
0.8 ps nearer the mean (``make narrow_clock_tail_probe``), so no flavour was changed.

Release of 4.1
~~~~~~~~~~~~~~

Revision 4.1 is released by run release-15, ``make signoff`` in a fresh clone of commit c35518e
under the release bars: SIGNOFF PASS for galjoen_pis and galjoen_pis_narrow, with each level's
goals, every project check of both, and each outline's finished netlist proved equal to the RTL
(record release-14). The narrow layout has setup +25.4 ps at SS and hold +7.1 ps at FF, 83.42 mW
on the workload, a static drop of 0.79% (VDD) and 0.86% (VSS), and DRC found nothing on the
default draw and the draws of seeds 21 and 23. Its base-layer digest is kept in
views/release-4.1-narrow.

Revision 4.2
------------

Revision 4.2 is 4.0 and 4.1 with three faults of the input stage and the crossing mended, and the
assertion of each reset timed at the handshake ports. The function, ports, register map, ID
(0x50495303), both outlines, macros, pin plan and limits are unchanged. The RTL change reaches
the input stage, the error events and the clear handshake, so both outlines are laid out again
from synthesis. The RTL of 4.2 is frozen at commit 02ecfc7.

============================== =================================================================
Change                         Outcome (Galjoen-PIS interface)
============================== =================================================================
capture point at the port      A waiting configuration is captured in a cycle with quad_ready
                               low, between waves at the port and once every quad accepted
                               before has left the input stage (section Quad input, and
                               Configuration and crossing above).
error events from acceptance   OPEN_REPAIR, CLOSE_REPAIR and RESERVED_MODE set their bits at the
                               third pix_clk edge after their quad is accepted, whatever it then
                               waits (section Error bits).
clear through pix reset        The pix half of the ERROR clear handshake is not reset by pix
                               reset, so a clear written during the reset, or queued behind one,
                               ends within its bound (section Error bits).
reset assertion timed          Each reset falls from a register on its own clock while that
                               clock runs, and its fall reaches the port masks through the
                               synchronizer's clear arc within the cycle (section Clocks and resets, and the Galjoen-PIS
                               integration notes, section Resets).
============================== =================================================================

The func constraints time the clear arcs only from the tree stage on. Timed from synthesis, the
unbuffered reset nets made synthesis rebuild the logic behind every reset, and the layout drew
0.56 mW more on the workload (record rev42). Two rules of the tree stage come from the first
layouts of 4.2 on the 4.0 outline: a macro clock feed that lands more than 8 ps after its leaf's
registers in the estimate is kept only when no choice lands earlier, and the driver of a leaf
whose registers lie more than 20 ps above the tree's mean is sized up while the latest register
comes earlier. Without them a staging macro's write clock finished at 360.4 ps and then a
scheduler register at 355.3 ps, past the window's end at 350 ps.

Release of 4.2
~~~~~~~~~~~~~~

Revision 4.2 is released by run release-17, ``make signoff`` in a fresh clone of commit 4f413ce
under the release bars: SIGNOFF PASS for galjoen_pis and galjoen_pis_narrow, with each level's
goals and every project check of both (record release-16). galjoen_pis has setup +27.7 ps at SS
and hold +7.0 ps at FF, 82.91 mW on the workload and pix_clk at 309.6 to 346.5 ps; the narrow
outline +22.5 ps, +6.6 ps, 83.60 mW and 312.6 to 339.8 ps. Their base-layer digests are kept in
views/release-4.2 and views/release-4.2-narrow.

Verification
------------

The reference model is model/pis_model.py, in Python with exact rational arithmetic. Its
self-test, model/test_model.py, runs under ``make model`` and checks the known vectors, ties,
special values, flushing, overflow, center values, the centroid rule, the wave rules, the
half-row writes and the wave-complete message. The generator model/gen_cases.py writes the
arithmetic vectors of the testbench's arith run into tests/cases, and the self-test fails when
those files are stale.

The top-level testbench is written from this document and the interface, not from the RTL. Its
register-file model checks each write against the busy mask four cycles earlier and at most one
write a cycle, and its scoreboard compares all 32 lanes of each write and message. Each wave is
compared against every configuration that the pix copy may hold when the wave opens, and a wave
must use one of them in full, no older than that of an earlier wave.

Runs
~~~~

============== ===========================================================================
Run            Checks
============== ===========================================================================
smoke          one wave of each mode through to its message
arith          the arithmetic and center-value vectors against the model
pix_reset      pix_rst_n alone in mid-traffic, with a quad offered on the asserting edge, a
               CONTROL access at the first fab_clk edge of the first pix_clk cycle after the
               release, the first quad after a long reset at the fifth edge, and a reset that
               meets a full slot pool
fab_reset      fab_rst_n alone at each phase of a transfer and during AHB accesses, with
               ahb_hready also driven by another slave. Writes of CONTROL and SAMPLE_POS0 in
               the first cycle after a release, a clear held by the hold-off, and a center
               stream through a reset. The transfer phases are repeated at both ends of the
               clock range (Tp = 2.5 Tf, 6.25 ns at Tf = 2.5 ns, and Tf = 25 ns against
               Tp = 0.909 ns). At the slow pix_clk end an ERROR clear that a one-cycle reset
               cuts short is followed by a clear in the first cycle after the release, at
               every alignment of the two clocks.
config         configuration writes and COMMIT during traffic, each wave wholly one
               configuration, also at both ends of the clock range. Commits behind a wave held
               open. With fab_clk slow, a pix reset falls while a second COMMIT waits behind
               the first transfer, and the waves after it must use the second snapshot.
repair         each repair, including the close of a four-quad wave after a 30-cycle pause,
               and an error event timed against its clear
backpressure   wc_ready low, toggling every cycle and random, with the slot pool full
busy           rf_busy patterns against the four-cycle latency and the grant order
workload       at least 10,000 quads of the mixed workload, FIGURE quads_per_kcycle over the
               second half, at least 750
center_stream  a long run of center-mode waves with no busy bank, at least 990
ahb            the register map, unsupported accesses and the ERROR response
short_waves    waves of one to seven quads, zero lanes and zero message fields
============== ===========================================================================

Every run drives pix_clk at the period of the design, which make and the sign-off command pass as
``+period_ns``. It is 0.909 ns from revision 3.0 on and was 1.042 ns up to revision 2.1 (see
`Testbench at 909 ps`_). fab_clk runs at 2.5 ns, the period that make passes as
``+fab_period_ns`` from design.json and that the bench takes when the plusarg is absent, as in
the sign-off command's runs.

Two checks run in every run. Grant order takes a bank queue's head as eligible once it closed 20
cycles before the grant and its busy_q bit was clear. Each write must then come from the first
such bank after the one granted last, and a cycle with no write must have no such bank. The free
slot check holds quad_tready high in the cycle after a message frees a slot of a full pool, when
a first quad of center, centroid or both mode is offered, no quad was taken for 20 cycles and no
commit is pending.

Stated outcomes
~~~~~~~~~~~~~~~

Each outcome that the Galjoen-PIS interface states for requests that meet, for transfers that
meet a reset and for each reset is held by a check, named by the text that it prints when it
fails. A check marked with a deliberate bug was seen to fail on that bug (``make bench-faults``,
below). A run of all means every run.

============ ======================================== ======================================== =======================
Run          Outcome (Galjoen-PIS interface)          Check                                    Deliberate bug
============ ======================================== ======================================== =======================
all          staging read and write never meet one    the write's lane compare (expected,      -
             word                                     seen)
all          two banks ready: round robin from the    grant order, in every run and most often grant_pointer_held
             bank after the last granted              in busy
repair       two halves never close in one cycle      six repair cycles cost, and the bank     -
                                                      queue order of each write
config       AHB write during a transfer changes the  AHB read compare, and the wave's         -
             staged register, not the snapshot        configuration candidates
config       COMMIT during a transfer waits, then one commits in a transfer                    commit_dropped
             snapshot of the registers at that time
backpressure slot release and a first quad: the slot  slot release, and a slot released only   slot_release_late
             can be given from the next edge on       at edge
backpressure slot release and a waiting quad: the     quad_tready is 0 in the cycle after the  -
             wave opens at the next edge              release that ended a slot wait
repair       error event at the edge of its clear:    event against clear                      clear_wins
             the event wins
pix_reset    pix reset during a quad handshake takes  quad_tready is 1 in the cycle in which   -
             no quad                                  pix_rst_n fell, and right after it fell
pix_reset    pix reset and a message or write: none   pix side in reset, unexpected write,     -
             after the assertion cycle                message with no wave outstanding
fab_reset    fab reset and an AHB transfer: not       OKAY, expected ERROR after the reset it  -
             performed, ERROR after the release       met, and the read of the register after
                                                      it
fab_reset    fab reset during a transfer: wholly old  the wave's configuration candidates      -
             or wholly reset configuration
config       pix reset while a COMMIT waits: the      the wave's configuration candidates      -
             fresh copy is that COMMIT's snapshot     after the reset
fab_reset    ahb_hreadyout is 0 while fab reset is    ahb_hreadyout is 1 while fab reset is    -
             asserted                                 asserted, and right after fab_rst_n fell
fab_reset    an address phase completed during the    OKAY, expected ERROR after the reset it  -
             reset, or a data phase met by it, is not met, ERROR without its first cycle, did
             performed and ends with ERROR            not end 4 cycles after the release
fab_reset    an address phase in the first cycle      ERROR in the first cycle after the       -
             after the release is served              release
pix_reset    a pix reset is released at the second    fresh copy after the reset in mid-       reset_release_early
             edge (first quad at the fifth edge after traffic
             a long reset)
pix_reset    pix reset: no quad until the release and quad accepted while the fab side was     -
             a fresh copy                             still in reset, and before a fresh
                                                      configuration copy
pix_reset    pix reset frees every slot               pix reset frees slots                    pix_reset_keeps_slot
pix_reset    pix reset drops open waves, queued half- unexpected write, message with no wave   -
             rows and messages                        outstanding
pix_reset    pix reset clears the error bits          ERROR reads during pix reset             -
pix_reset    pix reset: CONFIG_VALID is 0 until the   STATUS reads during pix reset, the       -
             fresh copy, and the fab side is not      configuration copy after reset, the AHB
             reset                                    read compare
fab_reset    fab reset returns every register to its  CONTROL after a fab reset, and the AHB   -
             reset value                              read compare after each reset (also in
                                                      the ahb run)
fab_reset    fab reset leaves the error bits          ERROR reads after fab resets             -
fab_reset    fab reset: a transfer follows the        reset transfer: STATUS.COMMIT_PENDING    reset_commit_clear
             release, COMMIT_PENDING is 1 until it
             lands
fab_reset    a write in the first cycle after the     reset transfer: waves after the capture  reset_snapshot_early
             release is part of the reset transfer    differ, does not use the write
             (CONTROL and SAMPLE_POS0)
fab_reset    no clear is sent until 8 fab_clk cycles  clear after a fab release                clear_hold_off_short
             after a fab release
fab_reset    a clear waiting when fab reset is        waiting clear                            waiting_clear_kept
             asserted is dropped
fab_reset    quads keep flowing through a fab reset,  quads through a fab reset, with the busy quads_stop_in_fab_reset
             and the first pix cycles after it take   check and the scoreboard of each write
             quads, busy masks and messages           and message
all          both resets together: the reset          STATUS right after fab reset, the reset  -
             configuration, and quads only after its  values, the waves' candidates
             copy
config       a wave opened before the capture uses    capture after a close repair             capture_at_head
             the old copy, also when its first quad
             waits in the input stage
repair       each repair event sets its bit at the    clear after an open repair in mode 3,    error_events_at_head
             third edge after its quad is accepted,   close repair waiting for a slot
             so a clear written a cycle later clears
             it
pix_reset    a clear written during a pix reset ends  clears during a pix reset                clear_held_in_pix_reset
             within its bound and spares a later
             event
============ ======================================== ======================================== =======================

The order of writes between banks beyond the round-robin rule is not promised, and the bench
holds only the order within each bank queue. A pix reset has no port access in its first cycle
other than the quad offered there, which waits for the fresh copy, and the CONTROL access of the
pix_reset run, since no write or message can be due so soon.

Deliberate bugs
~~~~~~~~~~~~~~~

``make bench-faults`` applies each patch of tests/faults to a copy of the sources and runs the
named run in the simulator. Each must end in BENCH FAIL with a line of its check. The lines
below are those of run release-5 (make signoff at commit 918bd6b), in which all 12 were caught.

======================== ============ ==================================================================
Bug                      Run          First line of its check
======================== ============ ==================================================================
grant_pointer_held       busy         grant order: bank 0 written in cycle 210, but bank 2 comes first
                                      after bank 0 and was eligible
slot_release_late        backpressure slot release: quad_tready is 0 in the cycle after a message freed
                                      a slot of a full pool
pix_reset_keeps_slot     pix_reset    pix reset frees slots: 15 waves opened after a reset that met a
                                      full pool
reset_release_early      pix_reset    fresh copy after the reset in mid-traffic: first quad accepted 4
                                      edges after the release took effect, expected 5
clear_wins               repair       event against clear: RESERVED_MODE reads 0 for an event 0 edges
                                      from the clear's edge
clear_hold_off_short     fab_reset    clear after a fab release: RESERVED_MODE reads 1, its event came
                                      before the hold-off ended
waiting_clear_kept       fab_reset    waiting clear: RESERVED_MODE reads 0, a clear waiting when fab
                                      reset was asserted was sent
reset_snapshot_early     fab_reset    reset transfer: waves after the capture differ from the
                                      configuration with the 01c write (and with the 010 write)
reset_commit_clear       fab_reset    reset transfer: STATUS.COMMIT_PENDING reads 0 in the second cycle
                                      after a fab release
quads_stop_in_fab_reset  fab_reset    quads through a fab reset: 12 quads in 22 pix cycles, 11 stalled
commit_dropped           config       commits in a transfer: wave 406 uses configuration 19, neither
                                      the one in transfer (18) nor the last registers (20)
======================== ============ ==================================================================

Revision 4.0 adds the six IDLE and ID bugs of 3.2 to tests/faults and to the sign-off
configuration, 17 patches in all. In ``make bench-faults`` at commit 9a8049c all 22 lines were
caught. The first line of each new bug:

======================== ============ ==================================================================
Bug                      Run          First line of its check
======================== ============ ==================================================================
idle_from_free_bits      ahb, repair  IDLE reads 1 while a wave is inside, for 1 pix and 3 fab cycles
                                      or more
idle_kept_in_pix_reset   pix_reset    IDLE reads 1 during pix reset, and IDLE reads 1 at the first fab
                                      edge after a pix release
idle_sync_kept           fab_reset    IDLE reads 1 in fab cycle 2 after a fab release, before the
                                      synchronizer took the pix state
idle_three_stages        ahb,         IDLE reads 0 with no wave inside, for 1 pix and 3 fab cycles or
                         fab_reset    more
idle_masked_by_reset     pix_reset    IDLE reads 0 with no wave inside, for 1 pix and 3 fab cycles or
                                      more
id_unchanged             ahb          ID reads 50495302, revision 3.2 is 50495303
======================== ============ ==================================================================

Revision 4.2 adds the three bugs that it mends, 20 patches in all. In ``make bench-faults`` at
commit f6d56d7 all 25 lines were caught. The first line of each new bug:

======================== ============ ==================================================================
Bug                      Run          First line of its check
======================== ============ ==================================================================
capture_at_head          config       capture after a close repair: a wave opened before the COMMIT
                                      uses the configuration committed after it (base 5c4, offset 0)
error_events_at_head     repair       clear after an open repair in mode 3: ERROR reads 101, the events
                                      came 1.170 ns before the write ended
clear_held_in_pix_reset  pix_reset    clears during a pix reset: OPEN_REPAIR reads 0, a clear written
                                      during the reset took effect after the release
======================== ============ ==================================================================

Model cross-check
~~~~~~~~~~~~~~~~~

``make model-cross`` runs the bench's own model, without the design, on the bench's stimulus and
recomputes every result with the reference model. The stimulus is the arithmetic vector quads in
all four mode codes, the same with FORCE_CENTER set, the special-center quads with and without
FORCE_CENTER, the reference model's vectors under their blocks' positions, and a workload of every
mode code and coverage kind under the reset configuration (FORCE_CENTER clear and set), four random
configurations and five orders that are not permutations. The comparison fails at the first
difference, on an unparsed line or on a missing count. At the bench's default seed 9,087 results
agree. Its bad input, ``make model-cross-bad``, changes one bit of one bench result and passes
only when the comparison reports it. The target runs in CI.

From revision 4.0 on, a second part covers IDLE. The harness runs both clocks and passes each
opening quad, taken message, pix reset and STATUS read through the bench's own IDLE expectation,
and the comparison recomputes each pix edge with the reference model's idle register and each
read with its status word. At the default seed 3,921 IDLE results agree (3,796 pix edges and 125
reads), 13,008 results in all, and ``make model-cross-bad-idle`` must report one changed IDLE
target. The bench claims a value only from the edge after a handshake, so the comparison cannot
tell at which edge a handshake changes the register: a model that counts a message at its own
edge passes it, and that edge is held by the model's self-test alone. IDLE's fab-side rules (0 in
the first two fab cycles after a fab release) are outside the reference model and are held by
the AHB unit bench of the synchronizer.

Mutants
~~~~~~~

The sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 26 and 14 of them. The default draw is the one that sign-off judges. The
draws with ``--seed 3`` and ``--seed 11`` were run with ``signoff run --only
design,bench,coverage,mutants``, the second once before any test was written against it. A
mutant that no test at the ports can reveal is answered by a formal proof that it changes no
output, each with a bad run that fails.

============ ======================= ======================= ================================
Draw         Before the 2.1 checks   With the 2.1 checks     Survivors left, and their answer
============ ======================= ======================= ================================
default      29 of 30, 20 of 20      29 of 30, 19 of 20      lane 1's pair count (make
             (commit d25cbcd)        (release-6, commit      mutant-proof), lane 5's in_valid
                                     f7a124c)                stuck at 1 (make
                                                             proof-lane-valid)
seed 3       26 of 30, 17 of 20      29 of 30, 19 of 20      buffer_quads entry 2 reset
             (commit d25cbcd)        (commit 918bd6b)        (make proof-buffer-quads),
                                                             write_index load (make
                                                             proof-write-index)
seed 11      27 of 30, 19 of 20      27 of 30, 19 of 20      read_valid_q stuck at 1 (make
             (commit 918bd6b, the    (commit f7a124c, with   proof-read-valid), group 1's
             draw's first run)       the proofs)             write (make proof-group-write),
                                                             lane 3's pair count (make
                                                             mutant-proof-bit-2), lane 1's
                                                             in_valid reset (make
                                                             proof-lane-reset)
============ ======================= ======================= ================================

The command set lane 5's in_valid aside without proof in release-5 (20 of 20) and kept it in
release-6. Set aside by the command's own rule, without proof, and redrawn: one mutant of the
default control draw of release-4, one of the seed 3 all-modules draw and three of the seed 11 control draw. One
mutant of each control draw with a seed was proved equivalent by the command itself.

At 909 ps (revision 3.0) the three draws were made by the command on the RTL of 3.0 with the
bench at 100 fs: the default draw in the release run release-8, 29 of 30 and 20 of 20, and the
draws with seeds 3 and 11 at commit 5716dbf, 29 of 30 and 19 of 20 and 27 of 30 and 19 of 20
(record release-8). The survivors are those that record mutants-904 found at a bench period of
0.904 ns, each answered by its proof: 28, lane 0's rest_upper without rest_live (make
proof-rest-upper), and seed 11's 20, lane 2's rest trailing-zero count (make
proof-rest-trailing), are new in the six-stage lane, and the others are 2.1's survivors under
new numbers. In the default control draw the command set lane 5's in_valid stuck at 1 aside by
its rule and redrew it, as in release-5.

Each finding of the Galjoen-PIS design review is listed there with the test or run that covers
it.
