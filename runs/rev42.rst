Revision 4.2: input-stage, error and clear mends, and the reset assertion timed
==============================================================================

Revision 4.2 is 4.0 and 4.1 with three RTL bugs mended and the assertion of each reset timed at
the handshake ports. The register map, the ID (0x50495303) and both outlines are unchanged. The
RTL change reaches the input stage, the error events and the clear handshake, so both outlines
were laid out again from synthesis rather than changed in metal.

Bugs and mends
--------------

=============================== ============================================ ================================
Bug                             Cause                                        Mend
=============================== ============================================ ================================
A wave opened before a COMMIT   pis_input judged the capture point at the    The capture is allowed only in a
took the new configuration      head of the input stage (no wave open at     cycle with quad_ready low, no
                                the selection stage, no quad leaving), so a  wave open at the port, the skid
                                capture could fall while the wave's opening  register empty and the head
                                quad still owed repair cycles or waited      empty or leaving. quad_ready is
                                behind a repaired quad.                      held low from the edge that
                                                                             closes a wave until then.
ERROR events set late           OPEN_REPAIR and RESERVED_MODE were raised    Each event is taken from the
                                when the quad left the head, CLOSE_REPAIR    quad at its acceptance and sets
                                at its close cycle, after repair cycles,     its bit at the third pix_clk
                                skid waits, back-pressure or a slot wait.    edge after it (two event
                                                                             registers, then the bit).
A clear queued across a pix     The pix half of the clear handshake          The clear synchronizer and
reset took effect late          (synchronizer and acknowledge) was held in   acknowledge are not reset by
                                pix reset, so a clear raised during the      pix reset. The error bits still
                                reset completed after the release and wiped  are.
                                a later event.
=============================== ============================================ ================================

The first form of the capture mend left out the quad_ready term. It then cost no cycle of
quad_tready when the request reached the pix side just as a wave closed, and the config run's
check that a capture costs one cycle failed in the four-state simulator (0 cycles) while
Verilator passed. With the term, every capture costs one cycle beyond the repair cycles still
owed, and both simulators pass the unchanged check.

Tests
-----

Each bug has a check in a run of the top-level testbench and a deliberate bug in tests/faults
that puts it back into the mended RTL. On the RTL of commit 1ec873b, before the mends:

::

    ERROR config, pix cycle 11020, fab cycle 3656: capture after a close repair: a wave opened
      before the COMMIT uses the configuration committed after it (base 5c4, offset 0)
    ERROR repair, pix cycle 2617, fab cycle 951: clear after an open repair in mode 3: ERROR
      reads 101, the events came 1.170 ns before the write ended
    ERROR pix_reset, pix cycle 2398, fab cycle 879: clears during a pix reset: OPEN_REPAIR reads
      0, a clear written during the reset took effect after the release

These are the four-state simulator's lines. Verilator fails the same three checks (config at pix
cycle 11002, repair at 2628, pix_reset at 2381), and the repair run also fails its two checks of
a close repair waiting for a slot (ERROR reads 010 while the wave waits, and 100 after it opened).
On the mended RTL all twelve runs pass in both simulators, make bench-faults catches 25 of 25
lines, and tests/unit/core/run.sh passes its 32 runs with the input unit bench's rules updated to
the mended capture point and event timing.

Reset assertion
---------------

Each reset input falls from a register on its own clock, and its fall reaches quad_tready,
ahb_hreadyout and ahb_hresp through the clear arc of the domain's reset synchronizer. The func
constraints turn on the timing of clear arcs and give the fall an input delay of its own clock:
150 ps for pix_rst_n and 400 ps for fab_rst_n. The release stays asynchronous, bounded to 909 ps
with its input delay and without recovery or removal checks. The raw resets still reach only the
synchronizers, as the sign-off crossing scheme for resets requires. A first form masked the ports
with the raw reset inputs instead, and was taken back before any layout, because that scheme
allows the raw reset to reach only synchronizer chains.

The budgets came from the tree stage of the first layout runs:

======= ============================================= ========================================
Run     Constraints                                   Result
======= ============================================= ========================================
r42-1   250 ps for pix_rst_n, 1,100 ps for            tree stage: quad_tready -240 ps, ahb_hresp
        fab_rst_n, recovery and removal timed         -113 ps at SS. Five hold buffers for the
                                                      synchronizer's removal check sat on the
                                                      shared input. Stopped.
r42-2   150 ps and 900 ps, release under the 909 ps   tree stage: quad_tready +12 ps, but the
        bound without recovery or removal checks      release of fab_rst_n 358 ps past the bound,
                                                      which counts from the input delay. Route
                                                      stage stopped.
r42-3   fab_rst_n at 400 ps                           tree stage +24.8 ps at SS. The route stage
                                                      stopped at -1,801 ps in the shift mode,
                                                      where the 909 ps bound from the resets
                                                      reached the outputs through the clear arcs.
r42-4   shift bound ends at the asynchronous pins     finished, SS +15.6 ps, FF hold +8.1 ps.
                                                      Sign-off PASS, but 83.67 mW, and three
                                                      port interfaces 9 to 12 ps early.
n42-4   as r42-4, narrow outline                      finished, SS +14.8 ps, FF hold +6.0 ps.
                                                      Sign-off failed only the power goal,
                                                      84.073 mW against 83.8 mW.
r42-5   clear arcs timed from the tree stage on       finished, SS +12.8 ps, FF hold +7.4 ps.
                                                      Port interfaces -4.9 to +2.8 ps, but the
                                                      latest pin 360.4 ps, group 2's low
                                                      staging macro.
n42-5   as r42-5, narrow outline                      finished, SS +18.3 ps, FF hold +8.3 ps,
                                                      pix_clk 312.6 to 339.8 ps, port
                                                      interfaces -6.6 to +0.4 ps
r42-6   macro clock feeds may also sit beside their   latest pin 361.9 ps, setup -0.7 ps at SS.
        gates                                         Dropped.
r42-7   a feed may land at most 8 ps after its        the macro pins inside the window, but
        leaf's registers unless nothing lands         the scheduler's base table, one buffer
        earlier                                       deeper than the rest, at 355.3 ps
r42-8   leaves more than 20 ps above the tree's mean  finished, SS +21.7 ps, FF hold +6.2 ps,
        sized up a step a round (10 buffers)          pix_clk 309.6 to 346.5 ps, skew 36.9 ps,
                                                      port interfaces -4.6 to +2.3 ps
n42-8   as r42-8, narrow outline (no leaf over the    as n42-5
        limit, every feed within +6.9 ps)
======= ============================================= ========================================

Figures up to r42-4 are the flow's own timing summaries. r42-4 and n42-4 were built from commit
c53f165 with four threads, and their LEF views are byte-identical to 4.0's and 4.1's. The
sign-off runs of r42-4 and n42-4 were whole runs without ``--release`` on the working build.

Power of r42-4
--------------

r42-4 drew 0.56 mW more than release-15 on the workload, n42-4 0.65 mW more, against changes of a
few registers. A rebuild of release-15's layout at c35518e on this machine repeated its tree
(313.5 to 346.9 ps) and its slack, and the difference was in synthesis:

=================================== ============= =========== ===================
Synthesis of                        Constraints   Cells       Layout
=================================== ============= =========== ===================
4.1's sources (c35518e)             4.1's         61,004      793 remap, 3,287
                                                              rebuffer cells
4.1's sources                       r42-4's       60,044      -
4.2's sources                       4.1's         61,152      -
4.2's sources (r42-4)               r42-4's       60,237      2,111 remap, 4,332
                                                              rebuffer cells
4.1's sources                       r42-5's       61,004      -
=================================== ============= =========== ===================

Synthesis reads the func constraints. With the clear arcs timed, every reset's fall through the
unbuffered reset net looked critical, and the logic behind each reset was rebuilt, which the
layout then repaired with about 2,300 more buffers. The clock power rose 0.41 mW and the
combinational power 0.44 mW, and the tree came out about 10 ps earlier than its placement
estimate, which put the quad_* out and wc_* out registers 12.4 and 10.1 ps ahead of release-6's
means. The arcs are now timed only once the tree is built (r42-5), where the reset trees are
buffered and the flow's repair after the tree and the sign-off time them.

Latest clock pin of r42-5
-------------------------

In r42-5 one macro clock pin, the write clock of group 2's low staging macro, finished at
360.4 ps against the window's end at 350 ps. Its clock gates were fed from a leaf net, one buffer
below the leaf buffer, at an estimated +18.0 ps after that leaf's registers, the nearest of its
choices; the gates finished at 308 ps and the macro pin 54 ps behind them. Feeding from the
trunk nets landed earlier in the estimate (-6 to -20 ps for the neighbouring groups), and those
groups finished inside the window. r42-6 let a feed sit beside its gates as well as at its net's
driver; four more feeds then chose the leaf net, each again finishing later than estimated, and
the latest pin moved to 361.9 ps. r42-7 keeps the tree stage as in r42-5 but takes a choice that
lands more than 8 ps after its leaf's registers only when none lands earlier. Every feed of
r42-5 and n42-5 but group 2's low macro lay within +6.9 ps, so only that feed changed, to a trunk
net at -24.8 ps in the estimate. The latest pin was then a register of the scheduler's base
table at 355.3 ps, whose leaf hangs one buffer deeper than its neighbours (a leaf-level buffer
driving a level-4 buffer). r42-8 sizes up the driver of each leaf whose registers lie more than
20 ps above the tree's mean in the estimate, a step a round while the latest register comes
earlier: ten buffers, and the tree finished at 309.6 to 346.5 ps. On the narrow outline no leaf
passes the limit (17.7 ps at most), so n42-8 repeats n42-5.

