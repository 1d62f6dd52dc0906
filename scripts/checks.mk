# Each check reads the outputs of CHECK_STAGE (make check-clock CHECK_STAGE=cts) of the level
# CHECK_LEVEL (galjoen_pis_narrow for the narrow outline) and never starts a layout run of its
# own, so a missing database fails the check.
CHECK_LEVEL ?= galjoen_pis
CHECK_LEVEL_DIR := $(level_dir.$(CHECK_LEVEL))
CHECK_STAGE ?= finish
CHECK_DB ?= $(CHECK_LEVEL_DIR)/$(CHECK_STAGE)/$(TOP).odb
CHECK_DEF ?= $(CHECK_LEVEL_DIR)/$(CHECK_STAGE)/$(TOP).def
CHECK_SPEF ?= $(wildcard $(CHECK_LEVEL_DIR)/$(CHECK_STAGE)/$(TOP).spef)
CHECK_CHAINS ?= $(CHECK_LEVEL_DIR)/scan_stitch/chains.txt
CHECK_SYNTH_NETLIST ?= $(BUILD_DIR)/synth/$(TOP).v
CHECK_NETLIST ?= $(CHECK_LEVEL_DIR)/$(CHECK_STAGE)/$(TOP).v
CHECK_IDEAL_CLOCKS ?=
CHECK_CORNERS ?= SS TT FF
CHECKS_DIR ?= $(CHECK_LEVEL_DIR)/checks
CHECK_TIMEOUT ?= 1200
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECK_CELL_LEFS ?= $(foreach flavor,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef
CHECK_CELL_MODELS ?= $(CHECK_PLATFORM)/verilog/stdcell

CHECK_VIEWS_DIR ?= $(views_dir.$(CHECK_LEVEL))
CHECK_DRIVER_LIBRARY ?= $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
CORRELATION_RUN ?= Layout of the finished stage and views of commit $(shell git rev-parse --short HEAD).

CHECK_TARGETS := check-clock check-slvt check-grant-paths check-scan-shift check-xcheck check-gate-workload \
    check-views check-model-correlation check-lef-pins
BAD_INPUT_TARGETS := $(addsuffix -bad,$(CHECK_TARGETS)) check-clock-port-bad grant-paths-table-bad

.PHONY: checks check-bad-inputs $(CHECK_TARGETS) $(BAD_INPUT_TARGETS) grant-paths-table

# $(call check_file,FILE,CHECK) fails the recipe with a FAIL line when FILE is missing
check_file = test -f $(1) || { echo "FAIL  $(2): no $(1)"; exit 1; }

# $(call layout_check,SCRIPT,LOG,VARIABLES,REPORT) runs SCRIPT in the layout tool, prints REPORT and the
# verdicts, and turns an exit without a verdict into a FAIL line
define layout_check
	status=0; FLOW_LEVEL=$(CHECK_LEVEL) $(3) timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_OPTS) $(1) > $(2) 2>&1 || status=$$?; \
	if [ -f $(4) ]; then cat $(4); fi; \
	grep -E '^(pass|FAIL|info)  ' $(2) || true; \
	if [ $$status -ne 0 ] && ! grep -q '^FAIL  ' $(2); then \
	    grep -E '^Error' $(2) | tail -3; echo "FAIL  $(1): exit $$status, see $(2)"; \
	fi; \
	exit $$status
endef

checks:
	@failed=0; \
	for check in $(CHECK_TARGETS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(CHECK_TARGETS)) checks failed"; \
	test $$failed -eq 0

# Every check must fail on its bad input, so this target passes only when all of them fail.
check-bad-inputs:
	@passed=0; \
	for check in $(BAD_INPUT_TARGETS); do \
	    echo "== $$check"; \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); echo "$$check did not fail"; fi; \
	done; \
	test $$passed -eq 0

# clock insertion and skew at SS
check-clock:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock.txt
	@$(call check_file,$(CHECK_DB),clock report)
	@$(call layout_check,scripts/clock_report.tcl,$(CHECKS_DIR)/clock.log,\
	    DB=$(CHECK_DB) SDC=$(FUNC_SDC) SPEF=$(CHECK_SPEF) REPORT=$(CHECKS_DIR)/clock.txt,$(CHECKS_DIR)/clock.txt)

# the func constraints with 400 fF on the net behind the root clock buffer
check-clock-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@{ cat $(FUNC_SDC); echo 'set_load 36 [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
	    [get_pins -of_objects [get_nets pix_clk] -filter "direction == input"]] -filter "direction == output"]]'; } \
	    > $(CHECKS_DIR)/bad/heavy_clock_root.sdc
	@$(MAKE) --no-print-directory check-clock FUNC_SDC=$(CHECKS_DIR)/bad/heavy_clock_root.sdc CHECKS_DIR=$(CHECKS_DIR)/bad

# the func constraints with 36 fF on the clock leaf nets of the busy mask registers, which moved that
# interface's mean by 13.5 ps on the layout of release-1 and kept insertion and skew inside their limits
check-clock-port-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@{ cat $(FUNC_SDC); echo 'set_load 36 [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects \
	    [get_fanout -from [get_ports {rf_busy[*]}] -endpoints_only -flat]] -filter "is_register_clock == true"]]'; } \
	    > $(CHECKS_DIR)/bad/heavy_busy_leaves.sdc
	@$(MAKE) --no-print-directory check-clock FUNC_SDC=$(CHECKS_DIR)/bad/heavy_busy_leaves.sdc CHECKS_DIR=$(CHECKS_DIR)/bad

# SLVT share of the standard cells
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/slvt_share.py $(CHECK_DEF) $(addprefix --lef ,$(CHECK_CELL_LEFS)) --report $(CHECKS_DIR)/slvt.txt

# the layout with every RVT cell turned SLVT
check-slvt-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(call check_file,$(CHECK_DEF),SLVT share)
	@sed -E '/^ *- /s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_DEF) > $(CHECKS_DIR)/bad/all_slvt.def
	@$(MAKE) --no-print-directory check-slvt CHECK_DEF=$(CHECKS_DIR)/bad/all_slvt.def CHECKS_DIR=$(CHECKS_DIR)/bad

# ten worst grant-loop paths, one session a corner; GRANT_READ_GATES=0 for a layout of release 1.0 or 1.1
GRANT_READ_GATES ?= $(if $(shell grep -l 'pis_clock_gate u_read_gate' rtl/pis_sram_128x64.sv),1,0)

check-grant-paths:
	@mkdir -p $(CHECKS_DIR)/grant_paths
	@rm -f $(CHECKS_DIR)/grant_paths/*.txt
	@$(call check_file,$(CHECK_DB),grant paths)
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	    status=0; \
	    FLOW_LEVEL=$(CHECK_LEVEL) CORNER=$$corner DB=$(CHECK_DB) SDC=$(FUNC_SDC) SPEF=$(CHECK_SPEF) IDEAL_CLOCKS=$(CHECK_IDEAL_CLOCKS) \
	    READ_GATES=$(GRANT_READ_GATES) REPORT=$(CHECKS_DIR)/grant_paths/$$corner.txt \
	        timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_OPTS) scripts/grant_paths.tcl > $(CHECKS_DIR)/grant_paths/$$corner.log 2>&1 || status=$$?; \
	    grep -E '^(pass|FAIL)  ' $(CHECKS_DIR)/grant_paths/$$corner.log || true; \
	    if [ $$status -ne 0 ]; then \
	        grep -E '^Error' $(CHECKS_DIR)/grant_paths/$$corner.log | tail -3; \
	        echo "FAIL  grant paths at $$corner: exit $$status, see $(CHECKS_DIR)/grant_paths/$$corner.log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	for corner in $(CHECK_CORNERS); do \
	    if [ -f $(CHECKS_DIR)/grant_paths/$$corner.txt ]; then cat $(CHECKS_DIR)/grant_paths/$$corner.txt; echo; fi; \
	done > $(CHECKS_DIR)/grant_paths.txt; \
	cat $(CHECKS_DIR)/grant_paths.txt; \
	test $$failed -eq 0

# the func constraints with pix_clk at 500 ps, at the slow corner
check-grant-paths-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@sed -E 's/^(create_clock -name pix_clk -period )909 /\1500 /' $(FUNC_SDC) > $(CHECKS_DIR)/bad/fast_clock.sdc
	@grep -q 'pix_clk -period 500 ' $(CHECKS_DIR)/bad/fast_clock.sdc
	@$(MAKE) --no-print-directory check-grant-paths FUNC_SDC=$(CHECKS_DIR)/bad/fast_clock.sdc CHECK_CORNERS=SS \
	    CHECKS_DIR=$(CHECKS_DIR)/bad

# the reports that check-grant-paths left, as tables of the run named by GRANT_PATHS_RUN and GRANT_PATHS_COMMIT
GRANT_PATHS_RUN ?=
GRANT_PATHS_COMMIT ?=
GRANT_PATHS_TABLE ?= runs/grant_paths$(if $(filter galjoen_pis_narrow,$(CHECK_LEVEL)),_narrow).rst

grant-paths-table:
	@python3 scripts/grant_paths_table.py --run "$(GRANT_PATHS_RUN)" --commit "$(GRANT_PATHS_COMMIT)" --level $(CHECK_LEVEL) \
	    --out $(GRANT_PATHS_TABLE) $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/grant_paths/$(corner).txt)

# the SS report with the slack of its worst path cut off
grant-paths-table-bad:
	@mkdir -p $(CHECKS_DIR)/bad/table/grant_paths
	@$(call check_file,$(CHECKS_DIR)/grant_paths/SS.txt,grant-path table)
	@sed -E '0,/^1 /s/ +[-0-9.]+$$//' $(CHECKS_DIR)/grant_paths/SS.txt > $(CHECKS_DIR)/bad/table/grant_paths/SS.txt
	@! cmp -s $(CHECKS_DIR)/grant_paths/SS.txt $(CHECKS_DIR)/bad/table/grant_paths/SS.txt
	@$(MAKE) --no-print-directory grant-paths-table CHECKS_DIR=$(CHECKS_DIR)/bad/table CHECK_CORNERS=SS \
	    GRANT_PATHS_RUN=bad-input GRANT_PATHS_COMMIT=none GRANT_PATHS_TABLE=$(CHECKS_DIR)/bad/table/grant_paths.rst

# scan shift through every chain of the layout's netlist
check-scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan
	@$(call check_file,$(CHECK_DB),scan shift)
	@DB=$(CHECK_DB) NETLIST=$(CHECKS_DIR)/scan/$(TOP).v DEF=$(CHECKS_DIR)/scan/$(TOP).def \
	    timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_OPTS) $(PNR_EXPORT) > $(CHECKS_DIR)/scan/export.log 2>&1 \
	    || { tail -3 $(CHECKS_DIR)/scan/export.log; echo "FAIL  scan shift: no netlist from $(CHECK_DB)"; exit 1; }
	@python3 scripts/scan_shift_sim.py --netlist $(CHECKS_DIR)/scan/$(TOP).v --chains $(CHECK_CHAINS) \
	    --kit-models $(CHECK_CELL_MODELS) $(addprefix --model ,$(MACRO_MODELS)) --bench tests/scan/scan_shift_tb.sv \
	    --sim "$(SIM) $(SIM_OPTS)" --work $(CHECKS_DIR)/scan

# a chain record that has lost the last two flip-flops of chain 0
check-scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(call check_file,$(CHECK_CHAINS),scan shift)
	@awk -v last=$$(awk '$$1 == 0' $(CHECK_CHAINS) | wc -l) '!($$1 == 0 && $$2 >= last - 2)' $(CHECK_CHAINS) \
	    > $(CHECKS_DIR)/bad/short_chains.txt
	@$(MAKE) --no-print-directory check-scan-shift CHECK_CHAINS=$(CHECKS_DIR)/bad/short_chains.txt \
	    CHECKS_DIR=$(CHECKS_DIR)/bad

# four-state reset check on the RTL and the synthesized netlist
check-xcheck:
	@mkdir -p $(CHECKS_DIR)/xcheck
	@python3 scripts/xcheck_sim.py --rtl $(RTL_FILES) --netlist $(CHECK_SYNTH_NETLIST) --kit-models $(CHECK_CELL_MODELS) \
	    $(addprefix --model ,$(MACRO_MODELS)) --sim-libraries "$(SIM_LIBRARIES)" --bench tests/xcheck/xcheck_tb.sv \
	    --sim "$(SIM) $(SIM_OPTS)" --work $(CHECKS_DIR)/xcheck

# the RTL with the reset of the scheduler's head-valid bits taken out
check-xcheck-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@sed 's/head_valid\[b\] <= 1'"'"'b0;/head_valid[b] <= head_valid[b];/' rtl/pis_sched.sv > $(CHECKS_DIR)/bad/pis_sched.sv
	@! cmp -s rtl/pis_sched.sv $(CHECKS_DIR)/bad/pis_sched.sv
	@python3 scripts/xcheck_sim.py --rtl $(patsubst rtl/pis_sched.sv,$(CHECKS_DIR)/bad/pis_sched.sv,$(RTL_FILES)) \
	    $(addprefix --model ,$(MACRO_MODELS)) --sim-libraries "$(SIM_LIBRARIES)" --bench tests/xcheck/xcheck_tb.sv \
	    --sim "$(SIM) $(SIM_OPTS)" --work $(CHECKS_DIR)/bad/xcheck

# the testbench's workload run on the layout's netlist, against the sign-off goal of the figure
WORKLOAD_RUN ?= +test=workload
WORKLOAD_MINIMUM ?= $(shell python3 -c 'import tomllib; limits = tomllib.load(open("signoff/$(CHECK_LEVEL).limits.toml", "rb")); \
    print(*[goal["min"] for goal in limits.get("goal", []) if goal["figure"] == "bench_quads_per_kcycle"])')

check-gate-workload:
	@mkdir -p $(CHECKS_DIR)/workload
	@test -n "$(strip $(WORKLOAD_MINIMUM))" || { echo "FAIL  gate-level workload: no goal for bench_quads_per_kcycle"; exit 1; }
	@python3 scripts/gate_workload.py --netlist $(CHECK_NETLIST) --kit-models $(CHECK_CELL_MODELS) \
	    --bench $(filter-out $(BENCH_FILES),$(MACRO_MODELS)) $(BENCH_FILES) --top $(BENCH_TOP) \
	    --plusargs "$(WORKLOAD_RUN) +period_ns=$(BENCH_PERIOD_NS)" --minimum $(WORKLOAD_MINIMUM) \
	    --sim "$(SIM) $(SIM_OPTS) $(foreach dir,$(BENCH_INCLUDES),$(SIM_INCLUDE) $(dir)) \
	    $(if $(BENCH_TIMESCALE),$(SIM_TIMESCALE) $(BENCH_TIMESCALE))" \
	    --timeout $(CHECK_TIMEOUT) --work $(CHECKS_DIR)/workload

# the netlist with the write enable of one staging macro tied low
check-gate-workload-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@$(call check_file,$(CHECK_NETLIST),gate-level workload)
	@awk '/u_stage\.gen_group\[0\]\.u_low\.u_macro/ { found = 1 } \
	    found && !done && sub(/\.wen_in\([^)]*\)/, ".wen_in(1'"'"'b0)") { done = 1 } { print }' \
	    $(CHECK_NETLIST) > $(CHECKS_DIR)/bad/no_write_enable.v
	@! cmp -s $(CHECK_NETLIST) $(CHECKS_DIR)/bad/no_write_enable.v
	@$(MAKE) --no-print-directory check-gate-workload CHECK_NETLIST=$(CHECKS_DIR)/bad/no_write_enable.v \
	    CHECKS_DIR=$(CHECKS_DIR)/bad

# hand-off constraints: no path of this machine, no sourced file, and a clean read on the views alone
check-views:
	@mkdir -p $(CHECKS_DIR)/views
	@failed=0; \
	for mode in func shift; do \
	    sdc=$(CHECK_VIEWS_DIR)/$(TOP).$$mode.sdc; \
	    log=$(CHECKS_DIR)/views/$$mode.log; \
	    if [ ! -f $$sdc ]; then echo "FAIL  views: no $$sdc"; failed=$$((failed + 1)); continue; fi; \
	    if grep -nE '(^|[[:space:];])source[[:space:]]|(^|[[:space:]{"[])/[[:alnum:]_.]' $$sdc | head -3 | grep .; then \
	        echo "FAIL  views: $$sdc sources a file or names a path"; failed=$$((failed + 1)); continue; \
	    fi; \
	    status=0; \
	    LEF=$(CHECK_VIEWS_DIR)/$(TOP).lef LIBERTY="$(CHECK_VIEWS_DIR)/$(TOP).SS.lib $(CHECK_DRIVER_LIBRARY)" SDC=$$sdc \
	    WORK=$(CHECKS_DIR)/views timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_OPTS) scripts/views_check.tcl > $$log 2>&1 || status=$$?; \
	    if awk '/^constraints begin/ {on = 1} /^constraints end/ {on = 0} on && /^\[(WARNING|ERROR)/' $$log | grep .; then \
	        echo "FAIL  views: $$sdc gives warnings on the views alone"; failed=$$((failed + 1)); continue; \
	    fi; \
	    grep -E '^(pass|FAIL)  ' $$log || true; \
	    if [ $$status -ne 0 ] || ! grep -q '^pass  ' $$log; then \
	        grep -E '^Error' $$log | tail -3; echo "FAIL  views: $$mode session exit $$status, see $$log"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	test $$failed -eq 0

# a func SDC that sources the sign-off helper and counts one budget from a register inside the block
check-views-bad:
	@mkdir -p $(CHECKS_DIR)/bad/views
	@$(call check_file,$(CHECK_VIEWS_DIR)/$(TOP).func.sdc,views)
	@cp $(CHECK_VIEWS_DIR)/$(TOP).lef $(CHECK_VIEWS_DIR)/$(TOP).SS.lib $(CHECK_VIEWS_DIR)/$(TOP).shift.sdc $(CHECKS_DIR)/bad/views/
	@{ cat $(CHECK_VIEWS_DIR)/$(TOP).func.sdc; echo 'source /opt/signoff/sdc.tcl'; \
	    echo 'set_input_delay 417 -clock pix_clk -max -reference_pin [get_pins {u_input.head[0]$$_DFFE_PP_/CLK}] [get_ports {quad_tvalid}]'; } \
	    > $(CHECKS_DIR)/bad/views/$(TOP).func.sdc
	@$(MAKE) --no-print-directory check-views CHECK_VIEWS_DIR=$(CHECKS_DIR)/bad/views CHECKS_DIR=$(CHECKS_DIR)/bad

# timing views against the block's own timing of its ports, one session a corner on each side
check-model-correlation:
	@mkdir -p $(CHECKS_DIR)/correlation
	@rm -f $(CHECKS_DIR)/correlation/*.tsv $(CHECKS_DIR)/correlation.rst
	@$(call check_file,$(CHECK_DB),model correlation)
	@$(call check_file,$(CHECK_VIEWS_DIR)/model.sdc,model correlation)
	@for corner in $(CHECK_CORNERS); do \
	    for side in block model; do \
	        log=$(CHECKS_DIR)/correlation/$${side}_$$corner.log; \
	        CORNER=$$corner SIDE=$$side DB=$(CHECK_DB) SDC=$(CHECK_VIEWS_DIR)/model.sdc \
	        SPEF=$(CHECK_VIEWS_DIR)/$(TOP).$$corner.spef LEF=$(CHECK_VIEWS_DIR)/$(TOP).lef \
	        MODEL=$(CHECK_VIEWS_DIR)/$(TOP).$$corner.lib HANDOFF_SDC=$(CHECK_VIEWS_DIR)/$(TOP).func.sdc \
	        WORK=$(CHECKS_DIR)/correlation REPORT=$(CHECKS_DIR)/correlation/$${side}_$$corner.tsv \
	            timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_OPTS) scripts/port_timing.tcl > $$log 2>&1 \
	            || { grep -E '^Error' $$log | tail -3; echo "FAIL  model correlation: $$side at $$corner, see $$log"; exit 1; }; \
	    done; \
	done
	@python3 scripts/model_correlation.py --work $(CHECKS_DIR)/correlation --corners $(CHECK_CORNERS) \
	    --run "$(CORRELATION_RUN)" --report $(CHECKS_DIR)/correlation.rst

# the fast corner's timing view standing in for the slow one
check-model-correlation-bad:
	@mkdir -p $(CHECKS_DIR)/bad/correlation_views
	@$(call check_file,$(CHECK_VIEWS_DIR)/$(TOP).FF.lib,model correlation)
	@cp $(CHECK_VIEWS_DIR)/model.sdc $(CHECK_VIEWS_DIR)/$(TOP).lef $(CHECK_VIEWS_DIR)/$(TOP).func.sdc \
	    $(CHECK_VIEWS_DIR)/$(TOP).SS.spef $(CHECKS_DIR)/bad/correlation_views/
	@cp $(CHECK_VIEWS_DIR)/$(TOP).FF.lib $(CHECKS_DIR)/bad/correlation_views/$(TOP).SS.lib
	@$(MAKE) --no-print-directory check-model-correlation CHECK_VIEWS_DIR=$(CHECKS_DIR)/bad/correlation_views \
	    CHECK_CORNERS=SS CHECKS_DIR=$(CHECKS_DIR)/bad

# pins of the hand-off LEF against those of the released 3.2 LEF, whose pins are those of 1.0, which
# the top was built to; the narrow outline keeps their edges, layers and order along each edge
PIN_REFERENCE_LEF ?= views/release-3.2/$(TOP).lef
pin_check_mode.galjoen_pis :=
pin_check_mode.galjoen_pis_narrow := --order

check-lef-pins:
	@$(call check_file,$(CHECK_VIEWS_DIR)/$(TOP).lef,LEF pins)
	@python3 scripts/check_lef_pins.py $(pin_check_mode.$(CHECK_LEVEL)) $(PIN_REFERENCE_LEF) $(CHECK_VIEWS_DIR)/$(TOP).lef

# a view with one AHB address pin moved by two tracks, or for the narrow outline by 2 um, which
# takes it past its neighbours
pin_bad_shift.galjoen_pis := 0.048
pin_bad_shift.galjoen_pis_narrow := 2.0

check-lef-pins-bad:
	@mkdir -p $(CHECKS_DIR)/bad/pins
	@$(call check_file,$(CHECK_VIEWS_DIR)/$(TOP).lef,LEF pins)
	@awk '/^  PIN ahb_haddr\[0\]$$/ {moved = 1} moved && /RECT/ {$$2 += $(pin_bad_shift.$(CHECK_LEVEL)); $$4 += $(pin_bad_shift.$(CHECK_LEVEL)); moved = 0} {print}' \
	    $(CHECK_VIEWS_DIR)/$(TOP).lef > $(CHECKS_DIR)/bad/pins/$(TOP).lef
	@! cmp -s $(CHECK_VIEWS_DIR)/$(TOP).lef $(CHECKS_DIR)/bad/pins/$(TOP).lef
	@$(MAKE) --no-print-directory check-lef-pins CHECK_VIEWS_DIR=$(CHECKS_DIR)/bad/pins CHECKS_DIR=$(CHECKS_DIR)/bad

# The lane's pair_lost, taken from a trailing-zero count of the pair sum that reads 29 as 25, is
# proved to change no output of the lane. The bad input is a mutant of the same count that must fail.
.PHONY: mutant-proof mutant-proof-bad

mutant-proof:
	@python3 scripts/mutant_proof.py pair-count-29 --work $(CHECKS_DIR)/mutant_proof

mutant-proof-bad:
	@python3 scripts/mutant_proof.py pair-count-37 --work $(CHECKS_DIR)/bad/mutant_proof

# the same count with bit 2 never counted, and as its bad input bit 30 never counted
.PHONY: mutant-proof-bit-2 mutant-proof-bit-2-bad

mutant-proof-bit-2:
	@python3 scripts/mutant_proof.py pair-bit-2 --work $(CHECKS_DIR)/mutant_proof_bit_2

mutant-proof-bit-2-bad:
	@python3 scripts/mutant_proof.py pair-bit-30 --work $(CHECKS_DIR)/bad/mutant_proof_bit_2

# power by unit at TT on the workload's activity of the layout's netlist, beside sign-off's figure of
# the same layout; a later run may take the dump of an earlier one with POWER_VCD, and
# POWER_ACTIVITY reads a sign-off run's activity/activity.tcl in place of the dump
POWER_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/$(CHECK_LEVEL)/report.json
POWER_VCD ?=
POWER_ACTIVITY ?=
POWER_REPORT ?= $(CHECKS_DIR)/power_by_unit.txt

.PHONY: power-by-unit power-by-unit-bad power-by-unit-activity-bad

power-by-unit:
	@mkdir -p $(CHECKS_DIR)/power
	@python3 scripts/power_by_unit.py --netlist $(CHECK_NETLIST) --db $(CHECK_DB) --def $(CHECK_DEF) \
	    --spef "$(CHECK_SPEF)" --sdc $(FUNC_SDC) --kit-models $(CHECK_CELL_MODELS) \
	    --bench $(filter-out $(BENCH_FILES),$(MACRO_MODELS)) $(BENCH_FILES) --top $(BENCH_TOP) \
	    --plusargs "$(WORKLOAD_RUN) +period_ns=$(BENCH_PERIOD_NS)" --period-ns $(BENCH_PERIOD_NS) \
	    --sim "$(SIM) $(SIM_OPTS) $(foreach dir,$(BENCH_INCLUDES),$(SIM_INCLUDE) $(dir)) \
	    $(if $(BENCH_TIMESCALE),$(SIM_TIMESCALE) $(BENCH_TIMESCALE))" \
	    --layout-tool "$(PNR) $(PNR_OPTS)" --limits signoff/$(CHECK_LEVEL).limits.toml \
	    --signoff-report "$(POWER_SIGNOFF_REPORT)" $(if $(POWER_VCD),--vcd $(POWER_VCD)) \
	    $(if $(POWER_ACTIVITY),--activity $(POWER_ACTIVITY)) \
	    --timeout $(CHECK_TIMEOUT) --work $(CHECKS_DIR)/power --report $(POWER_REPORT)

# the dump of the good run with the design's own nets renamed, as a dump of another netlist would name them
power-by-unit-bad:
	@mkdir -p $(CHECKS_DIR)/bad/power_dump
	@$(call check_file,$(CHECKS_DIR)/power/activity.vcd,power by unit)
	@cp $(CHECKS_DIR)/power/simulation.log $(CHECKS_DIR)/bad/power_dump/
	@awk '/^\$$enddefinitions/ {body = 1} !body && $$1 == "$$var" && $$5 ~ /^_/ {$$5 = "other" $$5} {print}' \
	    $(CHECKS_DIR)/power/activity.vcd > $(CHECKS_DIR)/bad/power_dump/activity.vcd
	@status=0; $(MAKE) --no-print-directory power-by-unit POWER_VCD=$(CHECKS_DIR)/bad/power_dump/activity.vcd \
	    CHECKS_DIR=$(CHECKS_DIR)/bad || status=$$?; \
	rm -f $(CHECKS_DIR)/bad/power_dump/activity.vcd; exit $$status

# POWER_ACTIVITY with every cell pin renamed, as the activity of another netlist would name them
power-by-unit-activity-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@test -n "$(POWER_ACTIVITY)" || { echo "FAIL  power by unit: no POWER_ACTIVITY to rename"; exit 1; }
	@$(call check_file,$(POWER_ACTIVITY),power by unit)
	@$(call check_file,$(CHECKS_DIR)/power/activity.vcd,power by unit)
	@sed -E 's/^(set "::so::activity\()([^".]*\.)/\1other_\2/' $(POWER_ACTIVITY) > $(CHECKS_DIR)/bad/activity.tcl
	@$(MAKE) --no-print-directory power-by-unit POWER_ACTIVITY=$(CHECKS_DIR)/bad/activity.tcl \
	    POWER_VCD=$(CHECKS_DIR)/power/activity.vcd CHECKS_DIR=$(CHECKS_DIR)/bad

# failing endpoints by unit and path class at each corner, on CHECK_STAGE's layout or, with
# CHECK_DB empty, on the synthesized netlist with ideal clocks; PATH_SLACK_MAX widens the table
PATH_SLACK_MAX ?= 0
PATH_LANE_STAGES ?= 6

.PHONY: path-classes
path-classes:
	@mkdir -p $(CHECKS_DIR)/path_classes
	@failed=0; for corner in $(CHECK_CORNERS); do \
	    FLOW_LEVEL=$(CHECK_LEVEL) CORNER=$$corner DB=$(CHECK_DB) NETLIST=$(CHECK_SYNTH_NETLIST) SDC=$(FUNC_SDC) SPEF=$(CHECK_SPEF) \
	    SLACK_MAX=$(PATH_SLACK_MAX) LANE_STAGES=$(PATH_LANE_STAGES) IDEAL_CLOCKS=$(CHECK_IDEAL_CLOCKS) \
	    REPORT=$(CHECKS_DIR)/path_classes/$$corner.txt timeout $(CHECK_TIMEOUT) $(PNR) $(PNR_OPTS) \
	    scripts/path_classes.tcl > $(CHECKS_DIR)/path_classes/$$corner.log 2>&1 \
	    || { failed=1; echo "FAIL  path classes at $$corner, see $(CHECKS_DIR)/path_classes/$$corner.log"; continue; }; \
	    cat $(CHECKS_DIR)/path_classes/$$corner.txt; echo; \
	done; test $$failed -eq 0

# probe of the narrow outline's clock tail after the tree stage (record narrow-clock): not a check,
# it reports figures and judges nothing
TAIL_PROBE_DB ?= $(call narrow_db,cts)
TAIL_PROBE_GATES ?= ^u_stage\..*_gate\.|^u_eval\.g_delay
TAIL_MARGIN ?= 5.3
.PHONY: narrow_clock_tail_probe
narrow_clock_tail_probe:
	@$(call check_file,$(TAIL_PROBE_DB),clock tail probe)
	@mkdir -p $(NARROW_DIR)/checks
	@FLOW_LEVEL=galjoen_pis_narrow DB=$(TAIL_PROBE_DB) SDC=$(FUNC_SDC) GATES='$(TAIL_PROBE_GATES)' TAIL_MARGIN=$(TAIL_MARGIN) \
	  $(PNR) $(PNR_OPTS) scripts/clock_tail_probe.tcl > $(NARROW_DIR)/checks/clock_tail_probe.log 2>&1 \
	  || { tail -5 $(NARROW_DIR)/checks/clock_tail_probe.log; echo "clock tail probe failed"; exit 1; }
	@grep -E '^(as built|[0-9]+ gates in)' $(NARROW_DIR)/checks/clock_tail_probe.log
