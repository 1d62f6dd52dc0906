retime-2.1, release 2.1's layout timed at 909 ps
=================================================

Before any RTL change of revision 3.0, the routed layout of release 2.1 was timed with the
constraints of 909 ps. The layout was rebuilt by ``make finish`` from commit f7a124c with four
threads, which repeats release-6's layout (setup +30.0 ps at SS with 1,042 ps, from this script's
own extraction, against sign-off's +38.8). It was then timed by ``scripts/path_classes.tcl`` at
commit f52bead's func SDC (pix_clk 909 ps, crossings bounded at 909 ps, port budgets unchanged in
ps), with parasitics extracted from the routed wires, one session a corner, and
``LANE_STAGES=5`` for 2.1's lane.

::

    SS  setup: 1546 endpoints under 0 ps, worst -103.0 ps    hold: none failing, worst +24.6 ps
    TT  setup: none failing, worst +89.6 ps                   hold: none failing, worst +15.6 ps
    FF  setup: none failing, worst +145.1 ps                  hold: none failing, worst +8.1 ps

Failing setup endpoints at SS by class. The lane stages of 2.1 end on the registers ``sorted_``,
``summed_``, ``added_`` and ``normalized_`` (stages 1 to 4). Classes with no failing endpoint show the worst
slack of a second run that listed every endpoint under +150 ps.

================================== ========= ======== ========== =============================================
Class                              Failing   Worst ps TNS ps     Worst path
================================== ========= ======== ========== =============================================
lane stage 1, decode and order     631       -103.0   -50,461.0  lane_slope_y[0][25] to sorted_high_mantissa
lane stage 2, pair sum             429       -93.8    -16,472.2  sorted_low_mantissa to summed_pair
lane stage 3, second addition      372       -101.7   -24,443.8  summed_pair to added_total
lane stage 4, normalization        74        -90.0    -3,152.2   added_total to normalized_exponent
lane stage 5, rounding             0         +70.6    -          normalized_significand to out_value
evaluation array, dispatch gate    1         -1.2     -1.2       head_valid to u_gate_dispatch enable
grant loop                         5         -33.6    -94.5      head_valid to a bank's write_pointer
quad inputs                        19        -38.1    -271.9     quad_tvalid to the skid register
wave-complete outputs              14        -9.0     -53.6      head_buffer to wc_quads
wc_ready                           1         -18.6    -18.6      wc_ready to u_input.quad_ready
staging rotates                    0         +15.3    -          record_rotation to write_data_q
completion unit                    0         +78.0    -          write_slot to pending
macro read paths                   0         above    -          none within +150 ps
                                             +150
scheduler, export, selector        0         +16.7    -          pix_priority to the selector's offsets
configuration                      0         +9.1     -          u_input.head to u_cdc.pix_priority
================================== ========= ======== ========== =============================================

The four lane stages that compute each sum miss by 90 to 103 ps, as the plan expected (about 95
ps). The table sets the RTL work of revision 3.0:

- The lane needs a sixth stage. Synthesis of 2.1's RTL at 909 ps with ideal clocks put its five
  stages at +34, -21, -79, +12 and +86 ps, so stages 2 and 3 need relief together. Their worst
  paths run through the pair's alignment shift, the exact pair sum, the pair's frame shift and
  the second addition, and stage 4's through a leading-zero count that synthesis built as a
  62-deep priority chain.
- wc_ready's path to the input's ready register misses by 18.6 ps in the layout and by 55.4 ps
  in synthesis, where the retire selects the pool-full outcome ahead of further logic. The plan
  asks that wc_ready select only between next states formed a cycle ahead.
- The grant loop (-33.6 ps), the quad inputs (-38.1 ps) and the wave-complete outputs (-9.0 ps)
  are placement and sizing work. The loop's worst end is a bank's write pointer in the
  scheduler, not a macro address pin.

Hold met at every corner. The tables of the three corners were made by ``make path-classes``
with ``CHECK_DB`` set to the rebuilt layout and ``PATH_LANE_STAGES=5``.
