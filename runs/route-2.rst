route-2, M8 straps within M6's widest shape
===========================================

The M8 straps were narrowed from 1.6 to 0.544 um, so that the stacked vias from M5 leave M6
pads no wider than the deck allows, and the flow was rebuilt from synthesis on the committed
files (commit 054eb16; synthesis 63,058 standard cells, floorplan as route-1). Before and after:

============================= ============== ==============
Figure                        route-1        route-2
============================= ============== ==============
sign-off drc violations       385            0
setup slack at SS (ps)        +33.0          +37.0
hold slack (ps)               +10.5          +7.1
block power (mW)              92.6           92.0
pix_clk insertion at SS (ps)  315.9 to 351.9 313.5 to 343.2
pix_clk skew at SS (ps)       36             29.7
SLVT share of cells           8.34%          8.44%
grant loop worst slack at SS  +249.8         +349.1
============================= ============== ==============

The clock tree now lies inside the 300 to 350 ps window at every pin. All five project checks
pass (``make checks``). Of the sign-off checks, 27 passed and only mutants failed, still at 25
of 30 on the unchanged bench.

The arithmetic run then gained ties on a large centre decided only by the lowest bit of the
pair of smaller terms, which lies below the adder's window (commit db73e66). Every pixel and
coordinate of such a quad carries the same vector, so its eight evaluations reach all six
lanes. A mutants run on that bench caught 26 of 30 in the all-modules draw and passed; the
survivors left are the error-clear hold-off counter and three trailing-zero counts. By
reasoning only, not shown by a run: a hold-off shortened from 7 to 3 fab cycles still outlasts
the stale acknowledge at the bench's clock ratio, and the surviving counts change the sticky
bit only for sums whose other bits already set it. They stay listed as survivors.

The last sign-off run on the same layout, with the bench of commit db73e66, gave SIGNOFF PASS:
29 checks passed, mutants 26 of 30 and 17 of 20, record within 2% of ``signoff.csv``.
The excerpt of that run's report was later replaced by that of release-1 (``signoff_excerpt_release-1.txt``).
