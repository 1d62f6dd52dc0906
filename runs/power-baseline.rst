Power baseline
==============

Run power-baseline measured the power of release-1's layout by unit, as the starting point of
revision 2.0's power recovery. It ran ``make power-by-unit`` of commit a4a3952 with ``BUILD_DIR``
set to the build folder of run release-1 (commit b54c2a2), so that it read that run's finished
database, netlist and SPEF, and with ``CHECKS_DIR=build/checks/release-1``. The target simulates
the bench's workload run (``+test=workload``) on the routed netlist with a monitor beside the
bench, reads the dump of the design's nets into the layout tool at TT with the layout's SPEF, and
groups the power of every instance. Four threads, 574 s, of which the gate-level run with its
dump took about 400 s. Every one of the 303,134 pins took its activity from the run, none was left
unannotated, and the verdict was pass.

All macro figures rest on the kit's typical-only view of fakeregfile_128x64 and are estimates.

Power by unit
-------------

Power at TT in mW over the whole workload run (12,309 pix_clk cycles, 0 to 12,825.6 ns, the
window of the sign-off power check). Leakage is part of the other columns and is not added to the
total. Each macro carries the 1.5 mW that the sign-off limits add to it (power.macro_mw).

=================== ======= ====== ====== ====== ====== ======= ======
Group               Cells   Seq    Comb   Clock  Macros Leakage Total
=================== ======= ====== ====== ====== ====== ======= ======
u_stage             4,620   1.289  1.176  0.017  54.521 1.032   57.003
u_eval              41,462  7.424  5.865  0.096  0      0.057   13.386
u_complete          5,408   1.599  0.270  0      6.874  0.131   8.743
u_input             3,168   1.329  0.574  0      0      0.002   1.904
u_sched             5,301   1.410  0.080  0      0      0.001   1.489
u_export            3,337   0.822  0.499  0      0      0.001   1.321
u_select            2,275   0.812  0.317  0      0      0.000   1.129
u_cdc               743     0.178  0.000  0      0      0.000   0.179
u_ahb               479     0.063  0.005  0      0      0.000   0.068
u_alloc             74      0.019  0.006  0      0      0.000   0.025
u_pix_reset         8       0.003  0      0      0      0.000   0.003
u_fab_reset         6       0.001  0      0      0      0.000   0.001
clock tree          514     0      0      5.721  0      0.002   5.721
hold buffers        4,222   0      0.782  0      0      0.000   0.782
port buffers        1,438   0      0.477  0      0      0.000   0.477
scan lockup latches 5       0.002  0      0      0      0.000   0.002
fill and taps       304,481 0      0      0      0      0       0
total               377,541 14.951 10.051 5.833  61.395 1.226   92.231
=================== ======= ====== ====== ====== ====== ======= ======

Flip-flops and clock gates carry their unit's name, and so do the macros. The synthesized netlist
is flat and names no other cell by unit, so every other logic cell is counted in the unit of the
registers and macro pins that it feeds, or where it feeds only ports, in the unit of those that
feed it. Cells of the clock network (tree buffers, the macro clock buffers and the clock ports'
buffers) form the clock tree group, and the clock gates stay in their units' clock column. Hold
buffers and port buffers, which the layout flow adds, have groups of their own. The groups add up
to the layout tool's total for the same session, 78.731 mW, plus the 13.5 mW of the limits.

Against sign-off
----------------

=================== ========================== =========== ==========
Power at TT (mW)    Sign-off, run release-1    This script Difference
=================== ========================== =========== ==========
sequential cells    14.994                     14.951      -0.043
combinational cells 9.907                      10.051      +0.144
clock network       5.735                      5.833       +0.098
macros              61.389                     61.395      +0.006
total               92.025                     92.231      +0.206
=================== ========================== =========== ==========

The script checks that the sign-off report was made on the same DEF before it compares. Its total
is 0.206 mW (0.22%) above sign-off's. Two inputs differ. The script reads the SPEF that the finish
stage extracted, whereas sign-off extracts its own parasitics, and the script's activity comes from
the four-state simulator's dump of the design's nets, whereas sign-off runs the bench in its own
simulator and counted 301,681 annotated pins against 303,134 here. Both runs have no delays, so
glitches count in neither. Nearly all of the difference lies in the combinational cells and the
clock network, whose switching power follows the wire capacitance, so the parasitics are the
likely cause. That was not examined further.

Macro port duty
---------------

The monitor samples each macro's wen_in and ren_in at every rising edge of pix_clk. The bench
measures its throughput over the second half of the accepted quads, from the acceptance of quad
5,040 (cycle 6,137, 6,395.3 ns) to that of the last one (cycle 12,226, 12,740.0 ns), 6,089 cycles
in which the monitor also counts 827 quads per 1,000 cycles, the bench's own figure. The duty is
given for that window and for the whole run, which includes reset, configuration and the drain
after the last quad.

=================================== ============ =========== ============= ============
Macro                               Write, whole Read, whole Write, window Read, window
=================================== ============ =========== ============= ============
u_complete.u_mask.u_macro           0.819        0.819       0.828         0.828
u_stage.gen_group[g].u_low.u_macro  0.546        0.546       0.552         0.552
u_stage.gen_group[g].u_high.u_macro 0.546        0.546       0.552         0.552
=================================== ============ =========== ============= ============

Each of the eight staging macros (g = 0 to 3) gave the same counts, 6,720 writes and 6,720 reads in
the run, and the mask macro 10,080 of each. These are the duties that the specification of
revision 2.0 plans for (0.55 on every staging port and 0.83 on the mask macro's ports, at 0.827
quads a cycle). Every macro clock pin is driven from the free-running pix_clk tree in this
layout.

Flip-flops behind a clock gate
------------------------------

A flip-flop counts as gated when its clock pin is reached from a clock-gate output through clock
buffers and inverters only, and as free-running when it is reached from the pix_clk or fab_clk
port that way. No flip-flop was reached any other way.

=========== ====== ===== ============ ==================== ==========
Unit        Flops  Gated Gated share  Quiet free-running   Their power
=========== ====== ===== ============ ==================== ==========
u_eval      6,405  6,316 98.6%        21                   0.024
u_complete  1,375  0     0%           1,242                1.379
u_sched     1,319  0     0%           1,267                1.333
u_stage     1,057  1,052 99.5%        0                    0
u_input     906    0     0%           132                  0.153
u_export    564    0     0%           84                   0.098
u_select    493    0     0%           64                   0.074
u_cdc       223    0     0%           104                  0.121
u_ahb       127    0     0%           0                    0
u_alloc     15     0     0%           6                    0.007
u_fab_reset 2      0     0%           0                    0
u_pix_reset 2      0     0%           2                    0.003
total       12,488 7,368 59.0%        2,922                3.192
=========== ====== ===== ============ ==================== ==========

Quiet free-running flops are those on the free-running pix_clk tree whose output changes in fewer
than 5% of the cycles of the run. Their power (mW) is their own, almost all of it the energy of
their clock pins, which a gate would save in every cycle in which they do not load.

Candidates for further gating
-----------------------------

Two units hold nearly all the quiet free-running flops. In u_sched 1,267 of 1,319 flops, 1.33 mW,
and in u_complete 1,242 of 1,375 flops, 1.38 mW, change in fewer than 5% of the cycles. They are
mostly storage written once for each half-row or wave: in u_sched the bodies of the four bank
queues (896 flops) and the per-slot base and quad-count tables (288), in u_complete the three
message buffers (1,056). Gating them by entry could save up to about 2.7 mW, less
the gates' own power and the enable logic. That is 2.9% of the block's 92.2 mW, against the
19.5 mW (92.0 to 72.5 mW) that gating the macro clocks is planned to save. u_input (132 flops,
0.15 mW) and u_cdc (104 flops, 0.12 mW) follow at a tenth of that. No RTL was changed in this run.

What was not checked
--------------------

- The split of the logic cells between units follows the registers that they feed. The grant
  loop's pick and address multiplexer, written in u_sched, feed the staging macros' read pins and
  are therefore counted in u_stage, and a cell that feeds several units goes to the unit that most
  of its loads belong to. No hierarchical netlist was built to check the split.
- Only TT was measured, at the mode func constraints, as sign-off measures power.
- Glitch power is not counted, because the gate-level run has no delays.
- The quiet count covers pix_clk flops only. The fab_clk flops of u_ahb and u_cdc were not rated.
- The cause of the 0.2 mW difference to sign-off was inferred, not traced net by net.
