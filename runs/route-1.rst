route-1, first full pass
========================

The first layout through clock trees, routing, fill and GDS, and the first full sign-off run,
on the RTL of commit ef8c827. The floorplan set a core of 121.392 x 184.14 um (die 125.712 x
188.568 um, 23,705 um2) from 9,541.5 um2 of standard cells after scan replacement and
2,528.1 um2 of macros at 54.00% starting utilization and 1.5:1.

Sign-off: 24 checks passed. Setup slack +33 ps at SS, hold +10.5 ps at FF, block power 92.6 mW,
static drop 0.82% (5.73 mV) of the supply. Failed:

- drc, 385 violations: 351 of M6.W.2 (an M6 shape wider than 640 nm) at every via stack from
  the M5 rails to the 1.6 um M8 straps, and 34 of V7.M7.EN.1 at the same stacks. The stacks left
  M6 pads as tall as the M8 strap was wide.
- mutants, 25 of 30 caught in the all-modules draw against a bar of 26 (the control draw
  passed). Survivors: the error-clear hold-off counter, and the trailing-zero counts that
  decide whether the lowest bit of the pair of smaller terms, or of the third term, falls below
  the adder's window.
- structure and crossings, for the scan lockup latches, the unread SEQ bit of ahb_htrans and
  the unlisted crossings, which were then listed in the sign-off configuration with their
  reasons.
- record, which had no figures yet.

The project's clock check measured pix_clk insertion from 315.9 to 351.9 ps at SS, over the
350 ps bound by 1.9 ps.
