power-gap, the power by unit against sign-off's power figure
=============================================================

Since revision 3.0 the power by unit has read above the sign-off power check of the same layout:
83.472 against 83.150 mW for release-8 (+0.39%) and 83.862 against 83.553 mW for 3.2 (+0.37%).
By the script 3.2 lay above its 83.8 mW goal, and by sign-off, on which the goal is judged, it lay
0.25 mW under it. Both read the same layout, constraints, Liberty views at TT and the limits'
1.5 mW for each macro, and they differ in two inputs. The script reads the SPEF that the finish
stage extracted and the dump of its own workload run in the four-state simulator. Sign-off
extracts its own parasitics and runs the bench in its own two-state simulator, from which it sets
the activity of every pin.

These runs use r40-1, the first layout of revision 4.0 (DEF sha256 948a321e), and sign-off run
signoff_t1 of exactly that layout (power_mw 83.099). The script was given sign-off's
parasitics/TT.spef, then its activity/activity.tcl through the option POWER_ACTIVITY (commit
b2bdffb), then both.

Runs
----

The first run simulated the workload on r40-1's netlist (827 quads per 1,000 cycles, 12,317
cycles from 0 to 11,195.8 ns, the span of sign-off's workload_ns) and took 302 s with four threads.
The others reuse its dump with POWER_VCD, which gives only the macro duty table where the
activity comes from the file, and took under a minute each. All passed the script's checks. The
dump annotates all 303,686 pins, and the file all but the 944 output ports (0.31%), which it does
not set and which draw no power.

============== ================ ========= ================
Parasitics     Activity         Power, mW Against sign-off
============== ================ ========= ================
finish stage   four-state dump  83.416    +0.317 (+0.38%)
sign-off TT    four-state dump  82.998    -0.101 (-0.12%)
finish stage   sign-off file    83.517    +0.418 (+0.50%)
sign-off TT    sign-off file    83.099    0.000
============== ================ ========= ================

The two causes add, +0.418 mW from the parasitics and -0.101 mW from the activity. With both
of sign-off's inputs, every group and every component equals sign-off's to the microwatt.

=================== ========== ========== ========== ==========
Power at TT (mW)    Sign-off   Script,    Sign-off   Both of
                               own inputs parasitics sign-off's
=================== ========== ========== ========== ==========
internal            54.869     54.768     54.766     54.869
switching           13.473     13.891     13.475     13.473
leakage             1.257      1.257      1.257      1.257
limits, 9 x 1.5     13.500     13.500     13.500     13.500
sequential cells    19.106     19.088     19.002     19.106
combinational cells 11.075     11.273     11.075     11.075
clock network       7.266      7.393      7.267      7.266
macros              45.652     45.661     45.654     45.652
total               83.099     83.416     82.998     83.099
=================== ========== ========== ========== ==========

The first four rows sum to the total, and so do the next four.

Parasitics
----------

With sign-off's parasitics the switching power falls by 0.416 mW to within 2 uW of sign-off's,
while internal power and leakage stay as they were. The excess of the combinational cells
(+0.198 mW) and of the clock network (+0.127 mW) goes, and so does 0.086 mW of the sequential
cells' switching power. The finish stage's SPEF comes from the layout tool's own extraction,
sign-off's from OpenROAD's.

=========================== ============== ==============
SPEF of r40-1               Finish stage   Sign-off TT
=========================== ============== ==============
nets                        74,826         74,825
pins                        303,646        303,645
coupling capacitors         344,265        910,384
capacitance to ground, pF   56.41          35.12
coupling, pF                17.94          32.81
total, pF                   74.35          67.92
733 clock nets, pF          3.600          3.275
other nets, pF              70.750         64.649
=========================== ============== ==============

Each coupling capacitor is counted on both of its nets, as the SPEF lists it. The power analysis
takes coupling to ground, so the total for each net is what counts. It is 9.5% higher in the finish
stage's file, 9.9% on the clock nets and 9.4% on the others. The net that only the finish stage's
file has is ahb_htrans[0], the unread input. Each net's capacitance was weighted by its driver's
activity in sign-off's file, at 0.7 V. This gives 5.184 mW of wire switching power from the
finish stage's SPEF and 4.769 mW from sign-off's, 0.415 mW apart, against the 0.416 mW measured.

Activity
--------

With sign-off's parasitics and its own dump, the script reads 0.101 mW under sign-off. Compared
instance by instance with sign-off's power/instances.tsv, all of it is internal power of
flip-flops in u_sched (-0.107 mW). The other cells together differ by less than 0.01 mW.

The storage of u_sched has no reset: the four bank queues' bodies (896 flops), the base table
(120) and the quad-count table (63). The four-state run shows each of these 1,079 flops as unknown
until its first write, and no flop of another unit stays unknown for more than 1% of the run.
Among them, 217 queue-body flops are never written by the workload and stay unknown for the
whole run, and 350 more for at least half of it. Sign-off's two-state run gives them a level from
the start. For a never-written body flop its file holds D at 0 and QN at 1, with no toggles. For
such a flop the dump gives 1.081 uW and sign-off's file 1.329 uW.

Finding
-------

The script's default inputs read 0.42 mW above sign-off on wire capacitance and 0.10 mW below
it on the unknown storage of u_sched, +0.32 mW (+0.38%) in all. 3.2's +0.31 mW has the same sign
and size. The 83.8 mW goal is judged on sign-off's power_mw, which r40-1 meets at 83.099 mW. To
take the split by unit on sign-off's own inputs, give the script that run's parasitics and
activity.

Commands
--------

R is the folder of r40-1's finish stage, S that of sign-off run signoff_t1, and C a checks folder
outside build/. Each make call also had ``BUILD_DIR=$C``, ``CHECK_DB=$R/galjoen_pis.odb``,
``CHECK_DEF=$R/galjoen_pis.def``, ``CHECK_NETLIST=$R/galjoen_pis.v`` and
``POWER_SIGNOFF_REPORT=$S/report.json``.

::

    make power-by-unit CHECKS_DIR=$C/base CHECK_SPEF=$R/galjoen_pis.spef
    make power-by-unit CHECKS_DIR=$C/signoff-spef CHECK_SPEF=$S/parasitics/TT.spef \
        POWER_VCD=$C/base/power/activity.vcd
    make power-by-unit CHECKS_DIR=$C/signoff-activity CHECK_SPEF=$R/galjoen_pis.spef \
        POWER_VCD=$C/base/power/activity.vcd POWER_ACTIVITY=$S/activity/activity.tcl
    make power-by-unit CHECKS_DIR=$C/signoff-both CHECK_SPEF=$S/parasitics/TT.spef \
        POWER_VCD=$C/base/power/activity.vcd POWER_ACTIVITY=$S/activity/activity.tcl
    make power-by-unit-activity-bad CHECKS_DIR=$C/base CHECK_SPEF=$S/parasitics/TT.spef \
        POWER_ACTIVITY=$S/activity/activity.tcl

The first two runs were made with the script of 8b3f503 and the others at b2bdffb. At b2bdffb the
first run's dump again gives 83.416 mW in every group, and 82.998 mW with sign-off's parasitics.
The bad target renames the file's pins and fails as required, with 303,177 of 303,686 pins
(99.8%) unannotated. The SPEF totals, the weighted wire power, the unknown spans in the dump and
the instance comparison came from short scripts that are not kept.

What was not checked
--------------------

- The 3.1 and 3.2 layouts were not run again. Their gap is taken to have the same causes
  because it has the same sign and size.
- Neither extraction was judged against the other. Sign-off's is the one that the goal uses.
- The clock and grant-path checks read the same finish-stage SPEF. How their figures move with
  sign-off's parasitics was not examined.
- How the Liberty view of the scan flop weights its clock-pin energy by the state of its pins was
  not read. The effect of the unknown span is measured only.
- Only TT in the func mode was run, as sign-off measures power. Glitches count in neither run.
- The macro figures rest on the kit's typical-only view of fakeregfile_128x64 and are estimates.
