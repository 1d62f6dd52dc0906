include = "signoff/galjoen_pis.limits.toml"
design = "design.json"

[vars]
layout = "build/finish"

[files]
synth = "build/synth/galjoen_pis.v"
def = "$layout/galjoen_pis.def"
gds = "$layout/galjoen_pis.gds"

# revision 3.0 at 909 ps: 2.0's 75.0 mW at the same energy per cycle, with the macros' added
# 13.5 mW and the 1.2 mW of leakage held fixed
[[goal]]
figure = "power_mw"
max = 83.8

[[goal]]
figure = "bench_quads_per_kcycle"
min = 827

[[mode]]
name = "func"
sdc = ["constraints/galjoen_pis.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galjoen_pis.shift.sdc"]

# hand-off views, committed as make views writes them
[[rebuilt]]
committed = "views/galjoen_pis.lef"
built = "build/views/galjoen_pis.lef"

[[rebuilt]]
committed = "views/galjoen_pis.*.lib"
built = "build/views/galjoen_pis.*.lib"

[[rebuilt]]
committed = "views/galjoen_pis.*.sdc"
built = "build/views/galjoen_pis.*.sdc"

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

# Each reset is asserted from a register on its own clock, and its fall reaches the handshake
# outputs that it masks within the cycle (Galjoen-PIS integration notes, section Resets). The top's
# share of that cycle is budgeted here; the release stays asynchronous.
[[timing.port]]
name = "pix_rst_n"
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]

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
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.clear_request", "u_cdc.clear_acknowledge", "u_cdc.error_bits", "u_cdc.pix_config_valid", "u_alloc.idle_q"]
reason = "four-phase request and acknowledge of the configuration transfer and of each error clear, and the status bits read over AHB (CONFIG_VALID, the error bits and IDLE), each bit through its own two-flop synchronizer"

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

# deliberate bugs, each caught by the bench run that holds its check
[[fault]]
patch = "tests/faults/grant_pointer_held.patch"
fails = "bench:run/test=busy"

[[fault]]
patch = "tests/faults/slot_release_late.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/faults/pix_reset_keeps_slot.patch"
fails = "bench:run/test=pix_reset"

[[fault]]
patch = "tests/faults/reset_release_early.patch"
fails = "bench:run/test=pix_reset"

[[fault]]
patch = "tests/faults/clear_wins.patch"
fails = "bench:run/test=repair"

[[fault]]
patch = "tests/faults/clear_hold_off_short.patch"
fails = "bench:run/test=fab_reset"

[[fault]]
patch = "tests/faults/waiting_clear_kept.patch"
fails = "bench:run/test=fab_reset"

[[fault]]
patch = "tests/faults/reset_snapshot_early.patch"
fails = "bench:run/test=fab_reset"

[[fault]]
patch = "tests/faults/reset_commit_clear.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/quads_stop_in_fab_reset.patch"
fails = "bench:run/test=fab_reset"

[[fault]]
patch = "tests/faults/commit_dropped.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/idle_from_free_bits.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/idle_kept_in_pix_reset.patch"
fails = "bench:run/test=pix_reset"

[[fault]]
patch = "tests/faults/idle_sync_kept.patch"
fails = "bench:run/test=fab_reset"

[[fault]]
patch = "tests/faults/idle_three_stages.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/idle_masked_by_reset.patch"
fails = "bench:run/test=pix_reset"

[[fault]]
patch = "tests/faults/id_unchanged.patch"
fails = "bench:run/test=ahb"

[[fault]]
patch = "tests/faults/capture_at_head.patch"
fails = "bench:run/test=config"

[[fault]]
patch = "tests/faults/error_events_at_head.patch"
fails = "bench:run/test=repair"

[[fault]]
patch = "tests/faults/clear_held_in_pix_reset.patch"
fails = "bench:run/test=pix_reset"
