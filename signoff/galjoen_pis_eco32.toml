include = "signoff/galjoen_pis.limits.toml"
name = "galjoen_pis-eco32"
design = "build/eco32/src/design.json"

[vars]
layout = "build/eco32/layout"

[files]
synth = "build/eco32/synth/galjoen_pis.v"
def = "$layout/galjoen_pis.def"
gds = "$layout/galjoen_pis.gds"

# Layout of revision 3.2, the metal-only change on 3.1's finished database. The stage that writes
# build/eco32/layout maps the new gates onto spare cells and reroutes only the changed nets, so
# every cell keeps its master and place, fill included, and the base layers stay those of 3.1.
[frozen]
start = "build/finish/galjoen_pis.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the goals of 3.0 and 3.1
[[goal]]
figure = "power_mw"
max = 83.8

[[goal]]
figure = "bench_quads_per_kcycle"
min = 827

# hand-off views of revision 3.2, committed as make eco32_views writes them
[[rebuilt]]
committed = "views/release-3.2/galjoen_pis.lef"
built = "build/eco32/views/galjoen_pis.lef"

[[rebuilt]]
committed = "views/release-3.2/galjoen_pis.*.lib"
built = "build/eco32/views/galjoen_pis.*.lib"

[[rebuilt]]
committed = "views/release-3.2/galjoen_pis.*.sdc"
built = "build/eco32/views/galjoen_pis.*.sdc"

[[mode]]
name = "func"
sdc = ["constraints/galjoen_pis.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galjoen_pis.shift.sdc"]

# the platform's fakeregfile model has other pin names, so the staging memories use their own
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and the chains are stitched after global placement"

# The specification budgets the scan ports in shift mode only. In func the chains are idle but
# their ends are still timed, each against the clock of the register at its end, at a quarter period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.227]
output_ns = [0.0, 0.227]

# In shift the tester drives and strobes every port at a quarter of the 10 ns period, as the scan ports.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# crossings between pix_clk and fab_clk
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset input is asserted asynchronously and released through its domain's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.clear_request", "u_cdc.clear_acknowledge", "u_cdc.error_bits", "u_cdc.pix_config_valid"]
reason = "four-phase request and acknowledge of the configuration transfer and of each error clear, and the status bits read over AHB, each bit through its own two-flop synchronizer"

# The ECO builds idle_q and its synchronizer from spare flops, which keep their names: idle_q is
# spare_34_flop_1 beside the slot allocator, and the synchronizer is the pair spare_30_flop_0 and
# spare_30_flop_1 beside the AHB registers, whose first stage feeds only its second.
[[crossing]]
scheme = "synchroniser"
from = ["spare_34_flop_1"]
reason = "STATUS.IDLE: idle_q, a pix_clk register, crosses to fab_clk through a two-flop synchronizer cleared by fab reset, and a read returns the synchronized bit"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.holding_sample_pos", "u_cdc.holding_priority", "u_cdc.holding_control"]
reason = "the holding register is loaded only while the request and the synchronized acknowledge are low and is held through the transfer, and the pix copy loads it only while the synchronized request is high and not yet acknowledged"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from fab_clk to pix_clk registers, transparent in shift only"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite's htrans[0] tells SEQ from NONSEQ, and the block treats both alike"
