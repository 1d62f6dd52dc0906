r40-layout, the layout of revision 4.0 in the shader engine's outline
=====================================================================

Revision 4.0's netlist (commit 9a8049c, 61,004 cells) was laid out with 3.1's floorplan, grid,
spare plan and settings, from synthesis to the finished layout, with four threads. Each run took
about seven minutes beside other work.

r40-1
-----

The first run kept every setting of 3.1. Sign-off passed every check but the committed views
(run signoff_t1, power 83.099 mW, setup +22.2 ps at SS, hold +8.9 ps at FF). The project's clock
check failed one target:

.. code-block:: text

   pix_clk    14067      18     533     319.8    333.4    353.7     33.9
   FAIL  pix_clk insertion at most 350 ps: latest 353.7 ps

The latest pins were the 29 read-data capture flops of staging group 3 on one leaf behind their
clock gate, at 353.2 to 353.7 ps, with the next leaves of the same group at 352.3 to 352.7 ps. The
tree stage had estimated its mean at 338.1 ps against the target of 338 ps, and the routed tree
came out 4.7 ps faster, at 333.4 ps, with the latest pins 20.3 ps after the mean. Every port
interface sat 3.1 to 7.5 ps above release-6's mean arrival.

r40-2
-----

The target was lowered to 331 ps (commit 8b3f503), which moves the whole tree, port leaves
included, by the same step. The run is the layout of the sign-off record r40-2 and of the views
committed at c987370.

============================= =============== ===============
Figure (SS, routed)           r40-1           r40-2
============================= =============== ===============
tree estimate, mean           338.1 ps        333.2 ps
mean insertion                333.4 ps        327.5 ps
earliest, latest              319.8, 353.7 ps 313.5, 346.9 ps
skew                          33.9 ps         33.4 ps
port interfaces, release-6    +3.1 to +7.5 ps -2.5 to +1.9 ps
setup, SS (sign-off)          +22.2 ps        +30.2 ps
hold, FF (sign-off)           +8.9 ps         +7.6 ps
power, TT workload            83.099 mW       83.110 mW
SLVT share                    8.65%           8.93%
grant loop, SS/TT/FF          +223.8/+400.2/  +229.8/+397.3/
                              +498.9 ps       +491.3 ps
============================= =============== ===============

Sign-off of r40-2 (``signoff run --record``) ended SIGNOFF PASS with 30 checks, and every project
check (``make checks``, 9 of 9) and the floorplan and scan check passed on it. The clock's latest
pins keep 3.1 ps of the window, against 1.8 ps in 3.1, and nothing else was changed, so the gated
branches of the staging capture flops remain the tree's latest and are not balanced apart.
