Galjoen-PIS design review
=========================

The plan was reviewed against the requirements before design work, by working concrete cases
through it and recomputing its budgets. Each row gives the failing case, its severity, the fix
now in the Galjoen-PIS specification or the reason for none, and the test or run that covers it.
Rows 1 to 12 are the findings of the review. Rows S1 to S6 come from a second reading of the plan
and are held to the same standard. Rows 13 to 15 are the findings of the review of revision 2.0
(Galjoen-PIS specification, section Revision 2.0), which worked the gated macro clocks through
operation, resets, scan and the budgets. Rows 16 to 20 are the findings of the review of revision
3.0 (Galjoen-PIS specification, section Revision 3.0), which worked the 909 ps plan through the port
budgets, the grant loop, the added lane stage, the crossings, scan, power and the outline. Rows 21
to 25 are the findings of the review of the plan for revisions 3.1 and 3.2, the spare cells and the
first metal-only change (Galjoen-PIS specification, section Spare cells), which worked the IDLE
status bit, its resets, the synchronizer that a spare pair must form, the ECO route and the
base-layer check through concrete cases. Rows 26 to 30 are the findings of the review of the plan
for revisions 4.0 and 4.1, the fold of 3.2's change into the RTL and the narrow outline
(Galjoen-PIS specification, section Revision 4.0), which worked the narrow outline's clock reach,
its locked limits, the fold's equivalence reference and the hand-off of two outlines through
concrete cases (Galjoen-PIS specification, section Revision 4.1: the narrow outline, for the
narrow outline). Rows 26 to 28 and 30 are covered by revision 4.1's runs and again by revision
4.2's release run, release-17, and row 29 by revision 4.0's. Test names are runs of the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Center-mode waves of eight quads with wc_ready high. A single message register, filled from
       the mask macro only after the previous handshake, needs 10 or 11 cycles a wave, so input
       falls to 0.73 to 0.8 quads a cycle once the 16 slots are full. Reading masks early also
       returned the previous wave's masks for quads not yet written.
     - high
     - Each mask word is read one cycle after its write into one of three message buffers filled
       in wave order. wc_valid waits only for the wave's exports.
     - center_stream (at least 990 quads per 1,000 cycles), workload, repair (pause inside a
       wave), short_waves (one-quad waves)
   * - 2
     - A design that completes a wave every 11 cycles (0.727 quads a cycle) measured 766 per 1,000
       cycles over 2,000 quads, because the first quads filled free slots at full rate.
     - medium
     - The workload sends at least 10,000 quads, measures over the second half only and prints the
       peak slot occupancy.
     - workload (FIGURE quads_per_kcycle), also on the final netlist
   * - 3
     - With wc_ready registered, a sender cannot drop wc_valid at the edge after the handshake, so
       the same message is taken twice and its just-released slot is reported twice.
     - medium
     - wc_ready is used in its own cycle for the next state of wc_valid, the buffer advance and the
       slot release, with a 490 ps budget.
     - backpressure (wc_ready toggling every cycle, each message counted once)
   * - 4
     - I = 1.0, dI/dx = 2.0, sx = -8, dI/dy = 2^-100, sy = 1 gives 2^-104, and I = 0.5,
       dI/dx = 1.0, sx = -8, dI/dy = 2^-90, sy = 1 gives 2^-94. One window aligned to the largest
       exponent keeps the third term only as a sticky bit and returns zero.
     - high
     - The two terms nearest in exponent are added exactly, then normalized, then the third is
       added with guard and sticky bits. Exact zeros and cancellations are separate cases, and the
       single rounding is proved exact, including a tie of the largest term with the other two
       cancelling.
     - arith (generated vectors with exact cancellations in every order and ties), model self-test
       with both vectors
   * - 5
     - pix_rst_n falls just after an edge while the registered quad_tready is still 1, so the
       rasterizer counts a quad that the resetting skid register drops. The same loses an AHB
       zero-wait write at fab_rst_n and an address phase sampled just before the release.
     - high
     - quad_tready and ahb_hreadyout are gated by the domain's synchronized reset, which asserts
       at once. The interface states what a master sees across the release.
     - pix_reset and fab_reset (a transfer offered on the asserting edge and in the first cycle
       after the release)
   * - 6
     - A fab reset while the pix side captures priority order P1 mixes P1 with the defaults (an
       order that is not a permutation), and a stale acknowledge after a short reset can swallow
       the next transfer.
     - high
     - The data cross from a holding register that fab reset does not clear and that loads only
       while the request and the synchronized acknowledge are low. After a reset the fab side
       waits for the acknowledge to read low, and the pix side captures once for each request.
     - fab_reset (reset at each phase of a transfer, the pix copy wholly old or wholly new), also
       at 60 pairs of pix and fab periods (record bench-ratio)
   * - 7
     - A fully covered pixel with I = 0x00000001 wrote an unflushed denormal, and I = 0x7FA00000 a
       non-canonical NaN.
     - medium
     - Every center value written passes the lane's input rules (denormal to signed zero, NaN to
       0x7FC00000). The derivatives of a bypassed pixel are not read.
     - arith (center vectors with NaN and infinite derivatives), model self-test in each mode
   * - 8
     - Wave A (center, quads 0 to 4, no last) is closed by quad B with first and last set. A's half
       1 and B's half 0 close in one cycle and push into banks 0 and 1 twice. A dropped entry
       leaves A unexported, completion stalls and the slots fill.
     - medium
     - A close repair costs one input cycle, which gives the repaired close its own pipeline slot.
     - repair (this sequence)
   * - 9
     - At 8 lanes the lanes need 9,000 to 11,000 um2 of core. With a four-column macro block of at
       least 55 um and an export band of 5 to 11 um, a west lane band makes 115 to 135 um against
       a 108 um core and holds about 2,000 um2 of cells.
     - medium
     - The macro block sits at mid-height against the east export band. The lanes take the west
       part and the full width north and south of it, with widths derived from synthesized areas.
     - placement picture and global-route congestion reports of run route-2 (runs/): 54.00%
       starting utilization, no overflow edge before or after repair
   * - 10
     - The rate on the rotating mixed workload is 24 / (8 + 128 / lanes), 0.71 at 5 lanes and 0.60
       at 4, so choosing the count nearest 48,000 cells could pick a count that fails the 0.75
       bar.
     - medium
     - EVAL_LANES is chosen from 6 to 8 only. If none lands near 48,000 cells, the planned size is
       corrected.
     - lane-count record synth-1 in runs/ (6 lanes chosen), and the workload run at 6 lanes (827
       quads per 1,000 cycles)
   * - 11
     - A hand-built trunk with unbalanced gated branches gave 84 ps of skew with 72 gates on this
       kit, and a 135 um trunk adds about 60 ps to a tree of about 300 ps, close to the 350 ps
       insertion target.
     - medium
     - The tree is built from the corner pin with all gated nets balanced (clock wire RC on M5,
       strong clock buffers) or balanced by hand. The first tree records skew and insertion.
     - clock check (make checks) on run route-2: insertion 313.5 to 343.2 ps, skew 29.7 ps at SS
   * - 12
     - The 3% drop limit is given for the block, while the shader-engine grid above it adds a drop
       of its own. The sign-off command's notes on closing, section "asap7, at 20,000 cells and
       more", give 2.7% for an M9 grid on this kit at 1.6 W/mm2 with bumps 50 um apart, fed at
       one point a bump, and 1.3% fed along the straps under a 16 um pad.
     - low
     - No change to the limit. The block's sign-off check holds its own drop within the 3%, and
       the drop is reported with its feed points (the M9 pins). The two levels share the 3%, so
       the top's grid takes what the block leaves.
     - sign-off ir check on run route-2: VDD 0.96%, VSS 0.92%, fed at the M9 pins, which leaves
       the top about 2% on each rail (Galjoen-PIS integration notes, section Power)
   * - S1
     - An address phase completes on ahb_hready from another slave while fab reset holds
       ahb_hreadyout low, and the access is lost but answered OKAY. A write in its data phase when
       the reset starts is lost the same way.
     - high
     - Address phases are tracked in a flip-flop that fab reset does not clear. After the release
       the caught transfer ends with the two-cycle ERROR response.
     - fab_reset, with ahb_hready driven by another slave
   * - S2
     - A wave is open, the request is raised and the pix side waits for the wave boundary. A fab
       reset pulse reloads the defaults into the holding register while the pix side captures it.
     - high
     - The pix side captures only while its synchronized request is high and cancels a waiting
       capture when it falls. After a fab reset the request is held low and the holding register
       frozen for a full round trip and until the acknowledge reads low.
     - fab_reset (reset at each phase of a transfer)
   * - S3
     - A repaired close after exactly four quads leaves half 1 empty, nothing to export and the
       last write long past, so no event triggers wave completion. Later waves stall and the slots
       fill.
     - high
     - Completion is a state: the wave is closed, nothing of it is queued or in flight, and its
       masks are read.
     - repair (close repair after a 30-cycle pause)
   * - S4
     - Insertion delay has only an upper limit. A 250 ps tree against neighbours at 350 ps signs
       off clean but leaves wc_ready 390 ps instead of 490, and launches the write port 100 ps
       early against the register file's capture, which is checked with a hold of 0.
     - medium
     - Insertion is held between 300 and 350 ps at SS by the project's clock script, and a fast
       tree is padded at its root.
     - clock check (make checks), both bounds, on run route-2: 313.5 to 343.2 ps at SS; it
       failed run route-1 at 351.9 ps
   * - S5
     - Configuration takes several AHB writes but had no commit, so a wave could use a mixed sample
       pattern.
     - medium
     - A COMMIT register starts the transfer of the whole set, and STATUS.COMMIT_PENDING shows
       when it has landed.
     - config
   * - S6
     - In a short wave the coverage bits of absent quads could be left from an earlier wave in a
       reused message buffer.
     - medium
     - wc_mask and wc_sample are zero for absent quads, and the scoreboard compares all 32 lanes.
     - short_waves
   * - 13
     - The block was held to 3% a rail at its own M9 pins. At 17 mV in the block the top has
       1.9 mV for its grid, and a typical 6 mV at the top puts 23 mV, 3.7% at SS, at the block's
       cells.
     - medium
     - The block's share is 1.5% a rail, the locked IR limit of the sign-off configuration, and
       the specification and integration notes give the top the other 1.5%.
     - sign-off ir check of the revision 2.0 release run release-4 (VDD 0.73%, VSS 0.70% against
       1.5%); IR drop in the specification and Power in the integration notes
   * - 14
     - 1.0 is built near 340 ps at the port registers. A 2.0 tree at 302 ps, inside the 300 to
       350 ps window, takes 38 ps of setup from the quad inputs at the top and as much hold from
       the write port at the register file, so the top must re-time and re-balance.
     - low
     - pix_clk arrival at the port registers at SS stays within 10 ps of release-1's, by
       interface, and the top re-runs its timing with the 2.0 views.
     - clock check (make checks), extended to the port registers of each interface against
       release-1's means (-3.4 to +3.6 ps in release-4; it failed r20-2 and r20-3 at up to
       +16.1 ps), and the timing model correlation of the 2.0 views
   * - 15
     - The plan's power list added 1.2 mW of leakage to groups that already hold it:
       61.4 + 15.0 + 9.9 + 5.7 + 1.2 = 93.2 mW against the 92.0 mW total.
     - low
     - Leakage is shown inside the groups. The expected 2.0 power stays about 72.5 mW against the
       75.0 mW goal, since the 92.0 mW total was right.
     - power by unit (``make power-by-unit``), whose groups sum to its total with leakage inside
       them: 92.231 mW on release-1's layout against sign-off's 92.025, 72.125 mW on 2.0's
       against 71.929 (records power-baseline and release-3)
   * - 16
     - Outside shares scaled with the period assume that the neighbours' fixed delays shrink. A
       register-file path that used its whole 573 ps rf_busy share, with 90 ps of clock-to-q,
       still needs 90 + 483 x 0.872 = 511 ps at 909 ps against a scaled share of 500 ps (375
       against 364 for quad_*, 466 against 455 for wc_*).
     - medium
     - The outside shares stay at the requirements' figures in ps, and the block takes the whole
       133 ps (inside 461, 305, 305, 357 and 357 ps). The locked limits keep the port budgets and
       change only the period and the crossings' bound.
     - sign-off timing of release-8 under the unchanged port budgets: every port path met at SS,
       TT and FF, worst setup +23.5 ps at SS
   * - 17
     - At 909 ps wc_ready has 357 ps inside. Its capture registers may sit 30 ps below the mean
       arrival and lose about 15 ps to the clock derate, so logic built to the whole share
       misses, and the path cannot be registered.
     - medium
     - About 310 ps for wc_ready's logic. wc_ready only selects between next states formed a
       cycle ahead (wc_valid, buffer advance, the slot release and, in 3.0, the input's ready
       register). The slot release keeps the interface's timing, since changing it would be an
       interface change with its own review.
     - wc_ready paths of the release-7 layout at every corner (+19.5 ps at SS, +120.7 at TT,
       +173.6 at FF, by ``make path-classes``), and the testbench's free-slot check, which runs in
       every run
   * - 18
     - Scaling all of 2.0's 75.0 mW goal with the clock gives 86.0 mW, although 13.5 mW of added
       macro power and 1.2 mW of leakage do not depend on it. That is 2.2 mW looser than the same
       energy per cycle.
     - medium
     - The goal is at most 14.7 + 60.3 x 1,042 / 909 = 83.8 mW on the workload at 909 ps, and the
       estimate scales only the dynamic part (80.3 mW before the added stage).
     - sign-off power goal of the 3.0 configuration (83.15 mW in release-8) and the power by unit
       against release-6 (Galjoen-PIS specification, section Revision 3.0)
   * - 19
     - The added stage's cost left out the center values and control carried beside the lanes
       (about 300 bits). Without the same added stage they would be written a cycle apart from
       the lane results, and two quads would compete for one group's write port.
     - low
     - The side band is one register deeper with the lanes, and the plan counts its power (about
       0.7 mW, loading on every quad). The register count and power come from the synthesized
       netlist and the workload run before the layout.
     - testbench on the RTL (every run's write compare and the register-file model's check of
       one write a cycle), the same runs on the final netlist in sign-off's gate simulation
       (twelve of twelve at 909 ps in release-8), all twelve on the RTL at 60 pairs of pix and fab
       periods (record bench-ratio), and the power by unit (u_eval +1.65 mW beyond the clock's
       scaling)
   * - 20
     - The plan took the loop slack and the port arrivals from "release-4", which reads as a
       release that does not exist, since the releases are 1.0 to 2.1.
     - low
     - The baseline is release 2.1, commit f7a124c, run release-6, whose layout is byte for byte
       that of run release-4.
     - the specification's section Revision 3.0 and the 3.0 records, which name release-6's
       figures; the ten worst grant-loop paths of each corner of the final run, release-17, are
       in the records grant_paths (galjoen_pis) and grant_paths_narrow
   * - 21
     - Wave A's message is taken at edge r and wave B's first quad is accepted at the same edge.
       A's slot is free after r, but B's slot is given only at r+1, so an IDLE bit formed from the
       slot free bits is 1 from r+1 to r+2 with a quad inside. An open repair into an idle block
       gives its slot two cycles later still, and a driver that then asserts pix reset drops the
       wave.
     - high
     - IDLE is idle_q, loaded each pix cycle from the port-side wave count (the slot allocator's
       count of waves from their first quad at the port) being zero, so it has no gap between two
       waves. The bound is stated from the last handshake, 1 pix plus 3 fab cycles.
     - the IDLE checks of the 3.2 testbench: ahb (eight waves each opening at the edge of the
       previous wave's message) and repair (six open repairs into an idle block), whose deliberate
       bug idle_from_free_bits, IDLE from the free bits, both catch (record eco32-function), and
       the twelve runs on both netlists in the 3.2 sign-off's gate simulation
   * - 22
     - After pix reset's release at edge R, idle_q rises at R+1 and the synchronized bit follows
       2.5 to 7.5 ns later, so a read at the first fab edge after R+1 returns 0 where the plan said
       1. With pix_clk stopped, a pix reset leaves IDLE at 1 where the plan said 0.
     - medium
     - Both edges are stated with the synchronizer's bound (1 pix plus 3 fab cycles), and IDLE keeps
       its value while pix_clk is stopped.
     - the 3.2 testbench's reads through pix_reset (in traffic, idle, and with pix_clk stopped) and
       in the first cycles after each release, with the deliberate bugs idle_kept_in_pix_reset,
       idle_sync_kept, idle_three_stages and idle_masked_by_reset (record eco32-function)
   * - 23
     - A spare flop stitched alone also drives the next scan input or a lockup latch, so the ECO
       cannot make it the first stage of IDLE's synchronizer without failing the crossings check,
       and a check that no spare drives a net would fail on all 78 stitched spare flops.
     - medium
     - A group's two flops are stitched as a pair, the first's output into the second's scan input
       alone, and no chain turns to its lockup latch at a pair's first flop. The floorplan and
       scan check accepts spare outputs that drive the scan path alone.
     - the floorplan and scan check of 3.1 (make floorplan_check: 39 of 39 pairs stitched first
       into second alone, no spare output beyond the scan path, and a failure on a copy with a
       spare input on a pair's first flop), and the crossings check of the 3.2 sign-off, which
       passed with idle_q (spare_34_flop_1) listed as a synchroniser and the pair spare_30 as
       its stages (record eco32-layout)
   * - 24
     - The router also moves neighbouring wires and clock trunks. A new wire from the slot
       allocator to the south edge crosses pix_clk branches, and a 5 um detour on M5 ahead of
       50 fF adds about 5 ps, beyond 3.0's 1.4 ps margin at the latest clock pin and into the port
       registers' 10 ps, while the frozen check would not see it.
     - medium
     - The ECO routes only the new and changed nets, with every other net held as special wiring,
       its nets_rerouted must equal the changed nets, and the clock, port-register and grant-loop
       checks run on the ECO layout.
     - the 3.2 sign-off's frozen report (cells added, removed, moved and resized 0, nets_rerouted
       41, the 41 nets that the ECO stage changed) and the clock, port-register and grant-loop
       checks on the ECO layout, equal to 3.1's (record eco32-layout)
   * - 25
     - A tool update changes one legalization tie-break, so one cell of the rebuilt 3.1 sits a site
       away. A frozen check of start against end passes, and the metal of 3.2 lands on a placement
       that 3.1's wafers do not have.
     - medium
     - The base layers of the released 3.1 layout (every instance with its master, place and
       orientation, fill included) are kept as a committed digest with its generator, and the ECO
       stage stops when its rebuilt start differs.
     - the digest of the 3.1 release run (views/release-3.1, scripts/base_digest.py); the ECO
       stage compares its start with it before any work and its result after, and stopped on a
       start with one spare flop a site away (make eco32_layout_moved_start)
   * - 26
     - In the narrow outline the far corner lies 12 um farther from the clock pin, and the plan held
       the port registers only to the 300 to 350 ps window. With rf_busy's registers at 310 ps the
       top gives the pin-to-busy_q path 265 ps against the 305 ps that the block signed off, and
       the quad registers by the west edge can lose up to 50 ps of their 461 ps.
     - high
     - Every port interface's mean register arrival in the narrow outline is held within 10 ps of
       release-6's, as in 4.0, and the integration notes give each mean for both outlines.
     - the port-register check (make check-clock) on the narrow outline's finished layout: run
       narrow-7, -2.6 to +5.5 ps against release-6 (record narrow-clock), and the release runs
       release-14 and release-15 (record release-14), with the same figures. In 4.0's outline the same
       check holds every interface within -2.5 to +1.9 ps (release-13). In release-17 (revision
       4.2) the narrow outline is within -6.6 to +0.4 ps and 4.0's outline within -4.6 to +2.3 ps.
   * - 27
     - Setting the tree builder's wire RC to the trunk's upper layer also estimates every leaf on
       it, so a 40 um M3 leaf driving about 7 fF is estimated several ps faster than it routes,
       against 1.8 ps of margin at 3.1's latest pin.
     - medium
     - The builder's wire RC stays at M5, the trunk takes its layer from the clock routing layers
       and a non-default rule, the tree is aimed at 340 ps or less at its latest pin after the tree
       stage, and the window is judged again after global routing with estimated parasitics.
     - the clock check after the tree stage, after global routing and on the finished layout of
       runs narrow-2 to narrow-7 (record narrow-clock): narrow-7 finished at 315.1 to 347.6 ps. The
       aim of 340 ps after the tree stage was not met (355.3 ps on the placement estimate), for the
       reason that the record gives; make narrow_clock_tail_probe on release-14's tree stage found
       the tail broad, half of it on ungated branches. The aim stays open: in revision 4.2 the
       latest pin after the tree stage is 351.3 ps, and finished it is 339.8 ps (release-17).
   * - 28
     - The narrow configuration included the shader engine's limits, which fix only the die area,
       and both 108.9 x 217.7 um and 125.7 x 188.6 um pass 23,700 to 23,711 um2, so neither outline's
       aspect was locked.
     - medium
     - Each level has its own locked limits file with goals on die width, height and area:
       galjoen_pis 125.712 x 188.568 um and galjoen_pis_narrow 108.864 x 217.728 um.
     - the goals check of both levels: galjoen_pis passed with 125.712 x 188.568 um (release-13),
       and galjoen_pis_narrow with 108.864 x 217.728 um (release-14 and release-15); make
       narrow_floorplan_check takes the level's aspect and fails on a die one row taller.
   * - 29
     - eco/rev3_2.patch was cut against 3.1's sources. Applied to commit 2fb2cc5's, its bench hunks
       fail, so the patch is rejected and the fold's reference RTL never exists.
     - medium
     - The reference is the patched copy that 6910060's own make rule builds, eco/rev3_2.patch on
       6910060's sources, taken from the checkout's history.
     - make fold_equiv, run before any layout: the 4.0 netlist proved equal to that reference,
       and make fold_equiv_bad, which found the difference in a copy with ID bit 0 changed (record
       fold-4.0). make signoff ran the proof again ahead of the layout stages up to revision 4.1;
       revision 4.2 changes the RTL, so the proof is run at commit c35518e and not in make
       signoff.
   * - 30
     - Scan stitching by location, repair and sizing run per layout, so the narrow outline's final
       netlist differs from 4.0's and is proved by nothing, and its spares sit elsewhere, so a
       metal-only change checked against 4.0's digest fails at its first instance.
     - low
     - Each outline's placed netlist is proved in CI and each final netlist in make signoff, and
       each released outline has its own committed base-layer digest, named by outline.
     - CI's equivalence step on both outlines (make equiv and make narrow_equiv); in make signoff,
       the proof of each finished netlist against the RTL (make final_equiv and make
       narrow_final_equiv, whose bad inputs fail with no answer rather than a difference found) and
       the sign-off command's own equivalence check (release-15, record release-14, and release-17
       for revision 4.2); both digests
       with their bad-input checks: views/release-4.0 (release-13) and views/release-4.1-narrow
       (release-14).
