r30-1 to r30-3, the first layouts at 909 ps
============================================

The RTL of revision 3.0 (commit 2fb2cc5: six lane stages, the ready register's two next states)
was synthesized at 909 ps and taken through the whole flow three times, each with four threads
from the same netlist of 61,316 cells (14,228 registers). Each run was judged by the flow's own
timing summary, the project's checks and the sign-off command. No layout setting was changed
between the runs other than the two fixes below.

r30-1 (commit 9f9f459) met timing on the first pass. The flow's placement read +14.8 ps with
ideal clocks, the tree's repair took setup at SS from -37.2 to +26.1 ps by sizing 12,015 cells
(9,772 of them to another threshold), and the finished layout had +22.1 ps at SS and +5.5 ps of
hold at FF. The timing sign-off (``--only timing``) passed slack, clocks and electrical, and
failed one check, sdc, because the configuration still bounded the scan ports of func at a
quarter of 1,042 ps:

::

    fail input_delay/func: scan_in[0], scan_in[15], scan_in[1] and 8 more: [0, 0.2273] ns against the
      mean clock arrival at SS (min at most 0, max at least 0.26)

The SDC derives that quarter period from the clock, so the bound became 0.227 ns (commit
3bbe39d). The clock check failed on the completion unit's registers, whose mean arrival lay
13 ps after release-6's:

::

    FAIL  wc_* in registers within 10 ps of release-6's mean 323.1 ps: mean 336.1 ps (+13.0) over 155 registers
    FAIL  wc_* out registers within 10 ps of release-6's mean 324.9 ps: mean 338.3 ps (+13.4) over 1099 registers

The message buffers and the wc_ready registers hung on 43 leaves under one branch that was a
tree level deeper than the rest (clkbuf_4_11_0 below clkbuf_3_7_0), and their leaves sat at 337
to 340 ps where the rest of the tree sat near 326. Larger leaf buffers took the branch from
+6.8 to +5.1 ps against the tree's mean at the tree stage, not enough. The tree stage now sizes
the leaves that clock mostly one interface's port registers and then sizes their own parents or
hangs them one level higher, whichever lands that interface nearest 3.5 ps below the tree's mean
(commit 7a93969). For the completion registers it hung the four parents on the net above and
removed the buffer that they left without loads.

r30-2 (commit 7a93969) brought every interface within 10 ps of release-6. Its whole sign-off
passed timing, power (83.04 mW against the goal of 83.8), IR drop, DRC, LVS and the goals, and
failed electrical on the scan enable's inverter tree:

::

    fail slew/func/SS: 28 pins over; worst rebuffer465/A 0.4489 ns (at most 0.32), rebuffer634/A 0.4472 ns (at most 0.32)

Case analysis holds scan_en at 0 in func, so the route stage's electrical repair saw no slew on
those nets. It now lifts the case around repair_design (commit 01f20e5). r30-3 found 10 slew
violations on global routes and mended them, and its sign-off passed electrical and slack.

===================================== ============= ============= =============
Figure                                r30-1         r30-2         r30-3
===================================== ============= ============= =============
setup at SS, flow / sign-off, ps      +22.1 / +29.4 +19.4 / +24.5 +19.8 / +23.5
hold at FF, flow / sign-off, ps       +5.5 / +6.8   +5.2 / +6.5   +4.9 / +6.5
pix_clk insertion at SS, ps           313.9-348.5   318.8-348.7   319.1-348.6
skew at SS, ps                        34.6          29.9          29.5
quad_* in against release-6, ps       -0.2          +2.6          +2.7
quad_* out                            -8.6          -6.0          -5.6
rf_* in                               -1.3          +1.5          +1.4
rfw_* out                             +3.8          +4.4          +4.9
wc_* in                               +13.0         +5.7          +6.2
wc_* out                              +13.4         +6.1          +6.6
SLVT share of cells                   9.75%         8.28%         -
global route overflow / router DRC    0 / 0         0 / 0         0 / 0
sign-off                              sdc failed    electrical    electrical and
                                                    failed        slack passed
===================================== ============= ============= =============

The port rows are each interface's mean register arrival at SS less release-6's, from ``make
check-clock``. r30-2's other figures, by sign-off: static drop 0.86% on VDD and 0.79% on VSS,
grant loop +83.8 ps at SS (``make check-grant-paths``), 889 flip-flops in each of the 16 chains,
cell area 10,867 um2 after routing. Its bench, coverage, mutants, gatesim and faults items stood
open on the locked bench's two runs that fail at 909 ps (tb/pending). The SLVT share of r30-3
was not measured separately; the release run measures it.
