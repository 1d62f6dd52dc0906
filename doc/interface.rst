Galjoen-PIS interface
=====================

Galjoen-PIS takes one 2x2 quad per pix_clk cycle from the rasterizer, chooses each pixel's
interpolation position, recomputes the barycentric coordinates I and J there, gathers the 32
lanes of a wave in staging memory and writes them to the vector register file one half-row (16
lanes) at a time. A wave-complete message then reports the wave's coverage to the shader
sequencer. Configuration is written over AHB-Lite on fab_clk. This document gives what is seen
at the ports and registers. The datapath, the arithmetic and the floorplan are in the Galjoen-PIS
specification.

Revision 2.0 changes no port, pin, register, reset value or cycle of behaviour of revision 1.1.
Its register map is that of 1.1 and ID reads 0x50495302. What changes inside the block (the gated
macro clocks) is described in the Galjoen-PIS specification, section Revision 2.0.

Revision 3.2 adds STATUS bit 2, IDLE, and ID reads 0x50495303 (see `Idle status (revision
3.2)`_). No other port, register, reset value or cycle of behaviour changes. Up to revision 3.1
STATUS bit 2 reads 0. Revision 4.0 has the interface of 3.2 in every port, pin, register, reset
value and cycle, with IDLE built into the base layers rather than made from spare cells.

Cycles are counted on pix_clk. Cycle n is the period that starts at rising edge n. A signal
"in cycle n" is driven after edge n and sampled at edge n+1.

Clocks and resets
-----------------

========== ====== ============================================================================
Port       Dir    Description
========== ====== ============================================================================
pix_clk    in     909 ps (1,042 ps up to release 2.1). All ports except AHB and scan are synchronous
                  to its rising edge.
fab_clk    in     2,500 ps, asynchronous to pix_clk. AHB ports are synchronous to it.
pix_rst_n  in     Active low, asserted from a pix_clk register while pix_clk runs and at any
                  time while it is stopped, released at any time. The release is synchronized
                  inside the block.
fab_rst_n  in     Active low, asserted from a fab_clk register while fab_clk runs and at any
                  time while it is stopped, released at any time. The release is synchronized
                  inside the block.
========== ====== ============================================================================

Either clock can run slower than the period given. The configuration crossing then works within
the clock range that the Galjoen-PIS specification derives (section Clock range).

Each reset input must be asserted from a register on its own domain's clock while that clock
runs, and may be asserted at any time while that clock is stopped. The other side of the domain's
handshake port may keep running. The func constraints time the assertion from that clock
(Galjoen-PIS integration notes, section Resets). Each reset acts on its own domain
alone. The assertion clears the domain's reset synchronizer at once, and its output masks the
domain's handshake outputs: pix_rst_n masks quad_tready, and fab_rst_n masks ahb_hreadyout and
ahb_hresp, within the cycle of the assertion. At the first edge after the assertion the
rasterizer therefore sees quad_tready at 0, and the AHB master, the interconnect and this
slave's own pending-phase register see ahb_hreadyout at 0, so a transfer that meets the
assertion has one outcome on both sides. The rest of the domain is cleared at that edge. An
assertion while the clock is stopped masks the same outputs at once, and the domain is cleared at
the first edge once the clock runs again.
Release takes effect on the second rising edge of the domain's clock after the reset input
rises.

pix_rst_n alone:

- quad_tready is 0 from the assertion. No quad is accepted until the reset has been released and
  the pix side has received a fresh copy of the configuration from the fab side (one transfer,
  about 10 fab_clk cycles once fab_clk runs and fab_rst_n is high).
- Every wave slot is freed, every open wave, queued half-row and pending message is dropped, and
  the error bits are cleared. rfw_valid and wc_valid are 0 from the first pix_clk edge in reset.
  A write or message on the port in the cycle in which pix_rst_n falls may or may not be taken by
  its receiver. Nothing of the traffic before the reset continues after it.
- The fab side is not reset. STATUS.CONFIG_VALID reads 0 until the fresh copy has arrived.
- In revision 3.2 STATUS.IDLE falls and rises again as `Idle status (revision 3.2)`_ states.

fab_rst_n alone:

- ahb_hreadyout is 0 from the assertion until the release. Every register returns to its reset
  value. The error bits are held on the pix side and are not cleared.
- A transfer caught by the reset is not performed (see `Transfers that meet a reset`_).
- After the release the fab side sends a transfer to the pix side, as if COMMIT had been written at
  the release. Like a waiting COMMIT, its snapshot is taken once the crossing is idle (within
  about 8 fab_clk cycles of the release), so register writes made before then are part of it.
  The snapshot is never taken before the eighth fab_clk edge after the release, because the
  crossing waits out its hold-off first. A write whose address phase is in the first cycle after
  the release ends its data phase at the second edge, so it is always part of the reset transfer.
  This holds for CONTROL as for every other configuration register, and no COMMIT is needed for it.
  Software that reprograms the registers after a fab reset writes COMMIT and waits for
  STATUS.COMMIT_PENDING to clear. The pix side keeps its old copy until that transfer is captured, between two
  waves. A transfer that was being captured when the reset arrived completes with its old data,
  so the pix copy is always wholly one configuration.
- Quads keep flowing on pix_clk throughout.
- In revision 3.2 STATUS.IDLE reads 0 in the first two cycles after the release (see `Idle status
  (revision 3.2)`_).

Quad input
----------

AXI4-Stream without TLAST, TKEEP or TUSER. A quad is accepted at a rising edge at which
quad_tvalid and quad_tready are both 1. quad_tdata must be stable while quad_tvalid is 1 and
quad_tready is 0.

============== ================ ===============================================================
Field          Bits             Meaning
============== ================ ===============================================================
I of pixel p   64p+31:64p       FP32 barycentric I at the pixel center, p = 0..3
J of pixel p   64p+63:64p+32    FP32 barycentric J at the pixel center
dI/dx          287:256          FP32 screen derivative of I
dI/dy          319:288          FP32
dJ/dx          351:320          FP32
dJ/dy          383:352          FP32
mask of p      384+8p+7:384+8p  coverage of samples 0..7 (bit s = sample s covered)
base           427:416          register base of the wave
mode           429:428          0 center, 1 centroid, 2 both, 3 reserved (executed as center)
first          430              the quad opens a wave
last           431              the quad closes its wave
============== ================ ===============================================================

Every bit of quad_tdata is used. Base and mode are taken from the quad that opens the wave. Those of
later quads are ignored.

quad_tready is 1 in the steady state, so that a quad is accepted every cycle. It is 0:

- while no wave slot is free and no wave is open, so that the next quad would open one,
- for one cycle for each repair below (the costs of two repairs on one quad add). The block
  spends these cycles while the quad concerned waits in its input register, so quad_tready is 0
  from the edge at which the next quad is accepted, after any earlier such cycle, and not at all
  if no quad follows in time,
- while the evaluation lanes are full, when EVAL_LANES is below 8, as it is in the delivered
  block at its default of 6 (centroid and both quads are then accepted at EVAL_LANES/8 a cycle on
  average),
- for one cycle for each capture of a configuration transfer. A waiting transfer is captured
  only in a cycle in which quad_tready is 0, no wave is open at the port and every quad accepted
  before has left the input register. With a transfer waiting, quad_tready is 0 in the cycle
  after the edge at which the port accepts a wave's last quad (for a last quad accepted at edge
  n, 0 in cycle n, the capture at edge n+1 and the next quad accepted at edge n+2 at the
  earliest). It stays 0 until every quad accepted before has left the input register, after
  their repair cycles and waits, and the capture is made at the edge at which the last of them
  leaves. quad_tready is 1 again from that edge. A transfer that arrives while no wave is open at
  the port makes quad_tready 0 in the same way from the next edge, unless a quad accepted at that
  edge leaves a wave open, in which case the transfer waits for that wave's last quad. The
  capture thus costs one cycle of quad_tready beyond the repair cycles still owed,
- from pix_rst_n assertion until the configuration copy has arrived after release.

Waves
~~~~~

A wave holds up to eight quads (k = 0..7), 32 lanes. Lane n = 4k + p carries pixel p of quad k.
A wave is opened by a quad with first set. It closes at a quad with last set, or at its eighth
quad. A quad with first and last set is a wave of one quad.

Repairs, each of which sets a sticky bit in ERROR and costs one input cycle, paid at quad_tready
as given above:

- A quad with first set while a wave is open closes the open wave, which keeps the quads it has,
  and then opens a new wave (ERROR.CLOSE_REPAIR).
- A quad without first while no wave is open opens a wave as if first were set
  (ERROR.OPEN_REPAIR).
- A wave opened with mode 3 is executed as center mode (ERROR.RESERVED_MODE).

Up to 16 waves are in flight, each in its own wave slot. While a wave is open, quad_tready stays 1
even when every slot is taken, because the open wave's own quads must still be taken. A quad with
first set that arrives then (a close repair with no free slot) is accepted, closes the open wave,
and waits inside the block until a slot is free. quad_tready is 0 while it waits. The slot is given when the wave opens and
released when its wave-complete message is taken. A slot released at edge n can be given to a
wave that opens at edge n+1 or later. Which free slot a wave gets is not specified.

The wait ends at the edge n at which the next message is taken. The waiting wave opens at edge
n+1 with the slot released at edge n, and none of its half-rows is written before. If its quad
did not have last set, quad_tready is 1 in the cycle after edge n, unless a repair cycle of an
accepted quad falls there, so that the next quad of the wave can be accepted at edge n+1. If it had last set, the pool is full again, and quad_tready
stays 0 until the next release.

Position selection
~~~~~~~~~~~~~~~~~~

For each pixel, the interpolation position is its center in center mode. For the centroid values
of centroid and both modes it is also the center when the mask is 0x00 or 0xFF. Otherwise the position is that of the covered sample that comes
first in the priority order: entries j = 0..7 of PRIORITY are visited in order, and the first
entry whose sample index s has mask bit s set is chosen. If no entry names a covered sample (an
order with repeated indices can do this), the pixel uses its center. A chosen sample s has the
offset (sx, sy) of SAMPLE_POS, signed 4-bit values in 1/16 pixel.

Values
~~~~~~

For pixel values at a sample, each coordinate X of I and J is

  X' = X + dX/dx * sx / 16 + dX/dy * sy / 16

computed exactly and rounded once to 24 significant bits, round to nearest even, as if the
exponent range were unbounded. Denormal inputs are read as zero of the same sign. A rounded
magnitude below 2^-126 gives zero of the sign of the exact sum, and a rounded magnitude of 2^128
or more gives infinity. Every NaN result is 0x7FC00000. A NaN input, infinity times a zero offset
and infinities of opposite sign give that NaN. The sign of a product term is the sign of the
derivative exclusive-or the sign of the offset, where an offset of 0 counts as +0. An exact zero
sum is +0 unless every term is -0. A pixel that uses its center gives its center value under the same
input rules: a denormal becomes zero of its sign and a NaN becomes 0x7FC00000. The specification
gives the full rule and its datapath.

Words written for each lane, by mode:

====== ======================= ======================= ============ ============
Mode   Offset 0                Offset 1                Offset 2     Offset 3
====== ======================= ======================= ============ ============
center I at center             J at center             -            -
centr. I at chosen position    J at chosen position    -            -
both   I at center             J at center             I at chosen  J at chosen
====== ======================= ======================= ============ ============

Register-file write port
------------------------

============ ===== =====================================================================
Port         Dir   Meaning
============ ===== =====================================================================
rfw_valid    out   a half-row write in this cycle
rfw_slot     out   wave slot, 0..15
rfw_half     out   0: lanes 0..15 of the wave (quads 0..3), 1: lanes 16..31 (quads 4..7)
rfw_reg      out   register index, (base + offset) mod 4096
rfw_data     out   lane m of the half-row (m = 0..15) at bits 32m+31:32m, lane m = 4q + p
                   for quad 4*rfw_half + q, pixel p
rf_busy      in    bit b: register-file bank b cannot take a write
============ ===== =====================================================================

rfw_slot, rfw_half, rfw_reg and rfw_data carry a write only while rfw_valid is 1, and their
values in other cycles are not specified. The bank of a write is rfw_reg[1:0]. Each wave writes, for each half that holds at least one of
its quads, one half-row for each offset of its mode (two or four). A half with no quad is not
written. Lanes of quads that a short wave does not contain are written as +0.0 (0x00000000).
Each half-row is written exactly once, and there is at most one write a cycle.

Busy mask timing: a write in cycle n goes to a bank whose rf_busy bit was 0 in cycle n-4. This
latency is fixed. The register file's rule allows at most 5 cycles, so a busy state published
five cycles ahead always covers the write.

Order. Half-rows wait in four queues, one a bank, in the order in which their halves closed
(lowest offset first where one close fills several queues, which never share a bank). In each
cycle m the scheduler takes the banks whose queue holds a half-row that can be read and whose
rf_busy bit was 0 in cycle m-1, and grants one in round-robin order: starting from the bank after
the one granted last (the search starts at bank 0 after reset), the first such bank is granted.
Its write appears in cycle m+3. When a closed half first becomes eligible is not a port event, so
the order between banks is not promised beyond this rule.

Wave-complete message
---------------------

============ ===== =====================================================================
Port         Dir   Meaning
============ ===== =====================================================================
wc_valid     out   a message is offered
wc_ready     in    the sequencer takes it at this edge (used in its own cycle)
wc_slot      out   the wave's slot
wc_quads     out   number of quads in the wave, 1..8
wc_mask      out   lane n = 4k + p at bits 8n+7:8n: the pixel's coverage mask as received
wc_sample    out   lane n at bits 3n+2:3n: index of the sample whose position was used
============ ===== =====================================================================

wc_slot, wc_quads, wc_mask and wc_sample carry a message only while wc_valid is 1, and their
values in other cycles are not specified. Messages leave in the order in which their waves
opened, one for each wave. A message is taken at
an edge at which wc_valid and wc_ready are both 1. While wc_valid is 1 and wc_ready is 0, the
message and wc_valid stay unchanged. wc_ready may change in any cycle, and a message is taken only
once, also when wc_ready toggles every cycle.

wc_valid rises for a wave once all of these hold: the wave is closed, every one of its half-row
writes has been on the port, and its masks have been read from the mask memory. It rises at the
earliest in the second cycle after the wave's last write (cycle n+2 for a last write in cycle
n). A wave closed by a repair after a pause completes in the same way, also when its last half
held no quad.

Lanes of quads that the wave does not contain have wc_mask 0 and wc_sample 0. wc_sample is 0 for a
lane that used its center (center mode, a mask of 0x00 or 0xFF, or no covered sample in the
order).

Configuration port (AHB-Lite)
-----------------------------

================ ===== =============================================================
Port             Dir   Meaning
================ ===== =============================================================
ahb_hsel         in    slave select
ahb_haddr[11:0]  in    byte address
ahb_htrans[1:0]  in    IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite       in    1 write, 0 read
ahb_hsize[2:0]   in    2 (word) is the only size supported
ahb_hwdata[31:0] in    write data, in the data phase
ahb_hready       in    the previous data phase on the bus ends at this edge
ahb_hreadyout    out   this slave's data phase ends at this edge
ahb_hrdata[31:0] out   read data
ahb_hresp        out   0 OKAY, 1 ERROR
================ ===== =============================================================

An address phase is taken at a fab_clk edge with ahb_hsel, ahb_htrans[1] and ahb_hready at 1.
IDLE and BUSY transfers get a zero-wait OKAY and do nothing. A supported access gets a zero-wait
OKAY: a write takes effect at the end of its data phase, and a read returns the register in its
data phase. Any other access gets the two-cycle ERROR response (ahb_hresp 1 with ahb_hreadyout 0,
then ahb_hresp 1 with ahb_hreadyout 1) and changes nothing. Those are: an ahb_hsize other than 2,
an address with ahb_haddr[1:0] not 0, an address outside the map, and a write to ID or STATUS.

Registers
~~~~~~~~~

====== ============ ====== ============ =====================================================
Offset Name         Access Reset        Fields
====== ============ ====== ============ =====================================================
0x000  ID           RO     see fields   block identifier: 0x50495301 in revision 1.0, 0x50495302
                                        in 1.1 to 3.1, 0x50495303 in 3.2 and 4.0
0x004  STATUS       RO     see fields   [0] COMMIT_PENDING: a commit has not yet been captured
                                        by the pix side (1 after fab reset until the reset
                                        configuration lands). [1] CONFIG_VALID: the pix side
                                        holds a configuration copy. [2] IDLE, from revision
                                        3.2 on: the pix side holds no wave (0 during pix reset
                                        and right after fab reset). Other bits read 0.
0x008  ERROR        RW1C   0            [0] OPEN_REPAIR, [1] CLOSE_REPAIR, [2] RESERVED_MODE.
                                        Writing 1 clears a bit. Other bits read 0.
0x00C  COMMIT       WO     -            writing 1 to bit 0 starts a transfer of SAMPLE_POS0,
                                        SAMPLE_POS1, PRIORITY and (1.1) CONTROL to the pix
                                        side. Reads 0.
0x010  SAMPLE_POS0  RW     0xBD153FD1   sample i = 0..3: sx at [8i+3:8i], sy at [8i+7:8i+4]
0x014  SAMPLE_POS1  RW     0x9773F95B   sample i = 4..7: sx at [8(i-4)+3:8(i-4)], sy above it
0x018  PRIORITY     RW     0x00FAC688   entry j = 0..7 at [3j+2:3j]: sample index of priority j
                                        (j = 0 first). Bits 31:24 read 0 and ignore writes.
0x01C  CONTROL      RW     0            revision 1.1 only. [0] FORCE_CENTER: every pixel of a
                                        wave whose configuration copy has this bit set uses its
                                        center in centroid and both modes. Other bits read 0
                                        and ignore writes. In revision 1.0 the offset is outside
                                        the map.
====== ============ ====== ============ =====================================================

The reset positions are the standard 8-sample pattern, in 1/16 pixel: (1, -3), (-1, 3), (5, 1),
(-3, -5), (-5, 5), (-7, -1), (3, 7), (7, -7) for samples 0 to 7. The reset order is 0 to 7.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Writes to SAMPLE_POS0, SAMPLE_POS1 and PRIORITY, and in revision 1.1 to CONTROL, change only the
fab side registers. Waves use the
pix side copy, which changes only by a transfer. A write of 1 to COMMIT bit 0 takes a snapshot of
these registers and sends it. The snapshot is taken as soon as no earlier transfer is in
progress: a COMMIT written during a transfer waits, and several such commits are sent as one
snapshot of the registers at the time it is taken. STATUS.COMMIT_PENDING is 1 from the COMMIT
write until the pix side has captured the snapshot, and stays 1 while a later COMMIT waits. After
a pix reset the fab side sends its last snapshot again (the reset configuration if none was
committed), not register values written since. If a COMMIT is waiting at that point, its snapshot
is sent instead.

The pix side captures a snapshot only between waves, at the edge given in `Quad input`_: the
waves whose first quad was accepted before the capture edge use the old copy in full, and every
wave whose first quad is accepted at that edge or later uses the new one. A register write during
a transfer does not change the snapshot in transfer.

Error bits
~~~~~~~~~~

Each repair event (OPEN_REPAIR, CLOSE_REPAIR or RESERVED_MODE) is taken from its quad as the
port accepts it, and sets its ERROR bit on the pix side at the third pix_clk edge after the edge
at which the quad is accepted, whatever the quad then waits in the input stage (repair cycles, a
full input register, back-pressure, or a close repair waiting for a slot). The bits are read over
AHB through synchronizers, so a read whose address phase is taken at the third fab_clk edge after
the bit is set, or later, shows the event.

A write of 1 clears the bit on the pix side, never before the third pix_clk edge after the write
ends, so every event whose quad was accepted at least one pix_clk cycle before the end of the
write is cleared. The clear takes effect within 3 pix_clk cycles of the write when no earlier
clear of that bit is in progress, and within 6 fab_clk cycles plus 9 pix_clk cycles otherwise.
An earlier clear is in progress until its handshake has ended, at most 6 fab_clk cycles plus 6
pix_clk cycles after the handshake starts: at its write, or, for a clear written in the hold-off
after a fab reset or while another clear of that bit is in progress, when that hold-off or
handshake ends. Both bounds count clock edges, so a stopped pix_clk holds a
clear. The pix half of the clear handshake is not reset by pix reset, so the handshake runs
through a pix reset and these bounds hold during and after one while pix_clk runs. After a fab
reset no clear is sent until 8 fab_clk cycles after the release has taken effect. A
clear still waiting when fab reset is asserted is dropped. An event at the pix edge at which the
clear takes effect leaves the bit set. pix reset clears the bits; fab reset does not.

Idle status (revision 3.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~

STATUS.IDLE reads 1 when the pix side holds no wave, that is, when every wave whose opening quad
has been accepted has had its wave-complete message taken. A driver polls it after it has stopped
the rasterizer and before it asserts pix_rst_n or stops pix_clk. A wave is counted from the edge
at which its opening quad is accepted (first set, or an open repair) to the edge at which its
message is taken, whenever its slot is given. A pix_clk register takes this count at every edge
and crosses to fab_clk through a two-flop synchronizer, and a read of STATUS returns the
synchronized bit.

After a handshake that changes whether the count is zero, a read whose address phase is taken at
the third fab_clk edge after the next pix_clk edge, or later, returns the new value, as long as no
later handshake changes it again. The change is therefore seen within 1 pix_clk cycle plus 3
fab_clk cycles. A read taken earlier can return the old or the new value. A wave that opens at
the edge at which the last message is taken keeps the count above zero, so IDLE does not rise in
between, and an open repair into an idle block counts from its own handshake.

Each reset acts on IDLE as follows.

==================================== ===========================================================
Event                                IDLE in a read
==================================== ===========================================================
pix_rst_n asserted                   the register is cleared at the next pix_clk edge, and a
                                     read taken at the third fab_clk edge after it or later
                                     returns 0 until the release
pix_clk stopped                      the register keeps its value, so IDLE keeps reading what it
                                     read, also when pix_rst_n is asserted meanwhile
pix reset released at edge R         the register rises at edge R + 1, and a read taken at the
                                     third fab_clk edge after R + 1 or later returns 1 unless a
                                     quad has opened a wave since
fab_rst_n asserted                   every read meets the reset and gets ERROR
fab reset released                   0 in a read whose address phase is in the first or second
                                     fab_clk cycle after the release, then the pix side's value
                                     from the third cycle on
==================================== ===========================================================

A read taken at the first fab_clk edge after pix reset's release takes effect returns 0 when
pix_rst_n was low for at least two fab_clk cycles. After a shorter pulse it can still return the
value from before the reset.

Transfers that meet a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

fab_rst_n masks ahb_hreadyout and ahb_hresp within the cycle of its assertion, through the
clear of the fab reset synchronizer, so both are 0 while fab reset is asserted. The master, the interconnect and this slave's pending-phase register see
ahb_hreadyout at 0 from the first fab_clk edge after the assertion. A data phase of this slave
therefore cannot end during the reset, and a transfer that meets the assertion ends the same way
for the master and for the slave. An address phase that the bus completes during the reset
(ahb_hready at 1 because another slave ends its data phase), and a transfer whose data phase is
in progress when the reset is asserted, are not performed. Their data phase is held until the
release and then ends with the two-cycle ERROR response. An IDLE or BUSY transfer ends with OKAY.
An address phase in the first cycle after the release is served normally.

Scan
----

========== ===== ======================================================================
Port       Dir   Meaning
========== ===== ======================================================================
scan_en    in    0 in functional operation, 1 to shift the 16 scan chains
scan_in    in    chain inputs, bit i feeds chain i
scan_out   out   chain outputs
========== ===== ======================================================================

In shift mode both clock ports are driven at 10 ns, in phase. Every flip-flop is on a chain
except the four reset synchronizer flip-flops. Chain i runs from scan_in[i] to scan_out[i]. The
chains hold ASAP7 scan flip-flops, which have an inverting output, so the value shifted out of
a chain can be the complement of the one shifted in, by the parity of the chain. The chain lists
are written by the layout flow.

Where requests meet
-------------------

==================================== ==================================================
Case                                 Outcome
==================================== ==================================================
staging read and write, one word     never happens: a half-row becomes readable one cycle
                                     after the last write of its half
two banks ready in one cycle         round robin from the bank after the last granted
two halves closing in one cycle      never happens: a repaired close takes its own cycle
AHB write during a transfer          the staged register changes, the snapshot in transfer
                                     does not
COMMIT during a transfer             waits, then one snapshot of the registers at that time
slot release and a first quad        the slot can be given from the next edge on
slot release and a waiting quad      the waiting wave opens at the next edge, and
                                     quad_tready rises at the release edge while that
                                     wave is still open
error event and its clear            the event wins, the bit stays set
pix reset during a quad handshake    quad_tready is 0 from the assertion, so no quad is
                                     taken
pix reset and a message or write     may or may not be taken in the assertion cycle, then
                                     none until traffic restarts
fab reset and an AHB transfer        not performed, ERROR after the release
fab reset during a transfer          the pix side captures wholly old or wholly reset
                                     configuration
pix reset while a COMMIT waits       the fresh copy is the waiting COMMIT's snapshot
STATUS read and a first quad or a    (3.2) IDLE is old or new until the third fab_clk edge
last message                         after the next pix_clk edge, then new. A first quad at
                                     the edge of the last message keeps IDLE at 0
STATUS read and pix reset            (3.2) IDLE is 0 from the third fab_clk edge after the
                                     first pix_clk edge in reset, keeps its value while
                                     pix_clk is stopped, and is 0 at the first fab_clk edge
                                     after the release when the reset lasted two fab_clk
                                     cycles or more
STATUS read right after fab reset    (3.2) IDLE is 0 in the first two cycles after the
                                     release
==================================== ==================================================
