bench-3, crossing clock range
=============================

The last sign-off run of route-2 left two survivors in the configuration crossing: bit 2 of the
error-clear hold-off decrement, which shortens the hold-off from 7 to 3 fab_clk cycles, and the
configuration idle term of the resend condition stuck at 1. Both passed the bench because every
run kept the two clocks at their rated periods, where a shortened hold-off still outlasts any
stale acknowledge.

The specification now states the range of clocks over which the crossing works (Galjoen-PIS
specification, section Clock range): each clock at most at its rated frequency, and the pix_clk
period at most 2.5 fab_clk periods, from the condition 2 Tp + 1.042 ns < 6 Tf on a stale
acknowledge. fab_clk has no lower limit. The testbench can now change either clock's period
between the phases of a run, each at a falling edge of its own clock (commit c01052e). The
``config`` and ``fab_reset`` runs first drain and check every wave at the design clocks, then run
at both ends of the range (commits b7b3015, 6052e01):

- ``fab_reset``, with pix_clk at 6.25 ns against fab_clk at 2.5 ns: in 15 trials, one at each
  alignment of the clocks, a reserved-mode quad sets an error bit, a clear of it is cut short by a
  one-cycle fab reset, and a second clear is written in the first cycle after the release. The bit
  must then read 0. With the short hold-off the slow pix side's late acknowledge of the first clear
  is taken for the second's, and the second clear is lost in 3 or 4 of the 15 trials.
- ``config``, with fab_clk at 25 ns: a second COMMIT waits behind the first transfer and
  pix_rst_n is pulsed while it waits. The waves after the reset must use the second snapshot. The
  stuck idle term resends the older snapshot at once, and centroid waves then mismatch.

The drain at the design clocks was added after a first version of the runs lost a mutant that
stops waves from completing (the slot compare of ``u_complete.closed``), which the later
traffic had hidden by completing those waves late.

================================ =================== ===================
Mutants run                      commit 883e864      commit 725abcf
================================ =================== ===================
all-modules draw                 26 of 30            27 of 30
control draw                     16 of 20            17 of 20
bench runs, 12 together          1.59 s              1.61 s
================================ =================== ===================

Both runs were made with ``signoff run --only design,bench,coverage,mutants`` on the bench
alone. The new phases of both runs also pass in the four-state simulator. The remaining survivors
of this run were those of the evaluation lane and the slot pool (run bench-2) and lane 5's input
valid stuck at 1.
