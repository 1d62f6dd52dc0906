include mk/common.mk
include tools/tools.mk

TOP := galjoen_pis
EVAL_LANES ?= 6
FUNC_SDC := constraints/$(TOP).func.sdc
SHIFT_SDC := constraints/$(TOP).shift.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

RTL_FILES ?= $(call design_field,["files"])
RTL_INCLUDES ?= $(call design_field,["inc"])

.PHONY: all synth equiv place narrow_place bench model ci signoff clean check_tools ci_signoff ci_flow_checks ci_early
all: place

# synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
$(eval $(call content_stamp,synth,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_INPUTS),\
    $(TOP) $(EVAL_LANES) $(RTL_INCLUDES) $(SYNTH) $(SYNTH_OPTS) $(THREADS)))

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.stamp
	$(if $(strip $(RTL_FILES)),,$(error no RTL files: $(DESIGN_JSON) is missing or lists none))
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) TOP=$(TOP) EVAL_LANES=$(EVAL_LANES) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" SDC=$(FUNC_SDC) \
	    $(SYNTH) $(SYNTH_OPTS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_EXCERPT) $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/excerpt.txt || true
	cat $(SYNTH_DIR)/excerpt.txt
	tail -5 $(SYNTH_DIR)/cell_count.txt

# physical stages
-include flow/stages.mk

# the project's own measurements on the finished layout
include scripts/checks.mk

# revision 4.0's fold of 3.2's change into the sources, proved against 3.2's patched RTL; it holds
# for the sources of 4.0 and 4.1 (commit c35518e) and is not part of make signoff since the mends
# of revision 4.2 changed the RTL
include mk/fold.mk

place: detail_place
narrow_place: narrow_detail_place

# netlist and DEF of the last placement stage of each level, for the equivalence proof and the
# early sign-off
PLACED_STAGE ?= detail_place
EXPORT_DIR := $(BUILD_DIR)/export
EXPORT_NETLIST := $(EXPORT_DIR)/$(TOP).v
EXPORT_DEF := $(EXPORT_DIR)/$(TOP).def
EQUIV_DIR := $(BUILD_DIR)/equiv
NARROW_EXPORT_DEF := $(NARROW_DIR)/export/$(TOP).def

define level_export
$(eval $(call content_stamp,$(level_prefix.$(1))export,$(call level_db,$(PLACED_STAGE),$(1)) $(PNR_EXPORT),$(PNR),$(level_prefix.$(1))$(PLACED_STAGE)))

$(level_dir.$(1))/export/$(TOP).v $(level_dir.$(1))/export/$(TOP).def &: $(STAMP_DIR)/$(level_prefix.$(1))export.stamp
	rm -rf $(level_dir.$(1))/export
	mkdir -p $(level_dir.$(1))/export
	DB=$(call level_db,$(PLACED_STAGE),$(1)) NETLIST=$(level_dir.$(1))/export/$(TOP).v DEF=$(level_dir.$(1))/export/$(TOP).def \
	    $(PNR) $(PNR_OPTS) $(PNR_EXPORT) > $(level_dir.$(1))/export/export.log 2>&1 \
	    || { tail -20 $(level_dir.$(1))/export/export.log; exit 1; }

# equivalence of that netlist with the RTL
$(eval $(call content_stamp,$(level_prefix.$(1))equiv,$(RTL_FILES) $(level_dir.$(1))/export/$(TOP).v $(EQUIV_INPUTS),\
    $(TOP) $(EVAL_LANES) $(EQUIV) $(EQUIV_OPTS),$(level_dir.$(1))/export/$(TOP).v $(SYNTH_NETLIST)))

.PHONY: $(level_prefix.$(1))equiv
$(level_prefix.$(1))equiv: $(level_dir.$(1))/equiv/proved

$(level_dir.$(1))/equiv/proved: $(STAMP_DIR)/$(level_prefix.$(1))equiv.stamp
	rm -f $$@
	$(EQUIV_RUNNER) -work $(level_dir.$(1))/equiv -netlist $(level_dir.$(1))/export/$(TOP).v -stages $(SYNTH_DIR)/stages \
	    -top $(TOP) -parameters "EVAL_LANES=$(EVAL_LANES)" -clocks "pix_clk fab_clk" -constants "scan_en 0" \
	    -removed_ports scan_out $(EQUIV_OPTS) -- $(RTL_FILES)
	touch $$@

# equivalence of the finished layout's netlist (clock tree, repair buffers, spares and stitched
# chains) with the RTL, run by make signoff on each level
$(eval $(call content_stamp,$(level_prefix.$(1))final_equiv,$(RTL_FILES) $(level_dir.$(1))/finish/$(TOP).v $(EQUIV_INPUTS),\
    $(TOP) $(EVAL_LANES) $(EQUIV) $(EQUIV_OPTS),$(call level_db,finish,$(1)) $(SYNTH_NETLIST)))

.PHONY: $(level_prefix.$(1))final_equiv $(level_prefix.$(1))final_equiv_bad
$(level_prefix.$(1))final_equiv: $(level_dir.$(1))/final_equiv/proved

$(level_dir.$(1))/final_equiv/proved: $(STAMP_DIR)/$(level_prefix.$(1))final_equiv.stamp
	rm -f $$@
	$(EQUIV_RUNNER) -work $(level_dir.$(1))/final_equiv -netlist $(level_dir.$(1))/finish/$(TOP).v -stages $(SYNTH_DIR)/stages \
	    -top $(TOP) -parameters "EVAL_LANES=$(EVAL_LANES)" -clocks "pix_clk fab_clk" -constants "scan_en 0" \
	    -removed_ports scan_out $(EQUIV_OPTS) -- $(RTL_FILES)
	touch $$@

# The same proof against a copy of the RTL whose ID differs in bit 0 must fail with a difference
# found or with no answer, not with a refusal of its inputs. On the finished netlists the checker
# gave no answer here, where the fold's bad reference ends in a difference found.
$(level_prefix.$(1))final_equiv_bad: $(call level_db,finish,$(1)) $(SYNTH_NETLIST)
	rm -rf $(level_dir.$(1))/final_equiv_bad
	mkdir -p $(level_dir.$(1))/final_equiv_bad/rtl
	cp $(RTL_FILES) $(level_dir.$(1))/final_equiv_bad/rtl/
	sed -i "s/32'h5049_5303/32'h5049_5302/" $(level_dir.$(1))/final_equiv_bad/rtl/pis_ahb.sv
	! cmp -s rtl/pis_ahb.sv $(level_dir.$(1))/final_equiv_bad/rtl/pis_ahb.sv
	status=0; $(EQUIV_RUNNER) -work $(level_dir.$(1))/final_equiv_bad/work -netlist $(level_dir.$(1))/finish/$(TOP).v \
	    -stages $(SYNTH_DIR)/stages -top $(TOP) -parameters "EVAL_LANES=$(EVAL_LANES)" -clocks "pix_clk fab_clk" \
	    -constants "scan_en 0" -removed_ports scan_out $(EQUIV_OPTS) \
	    -- $(addprefix $(level_dir.$(1))/final_equiv_bad/rtl/,$(notdir $(RTL_FILES))) \
	    > $(level_dir.$(1))/final_equiv_bad/equiv.log 2>&1 || status=$$$$?; \
	tail -3 $(level_dir.$(1))/final_equiv_bad/equiv.log; \
	echo "$(level_prefix.$(1))final_equiv_bad: exit $$$$status, a difference is exit $(EQUIV_DIFFERENT_EXIT), no answer $(EQUIV_NO_ANSWER_EXIT)"; \
	test $$$$status -eq $(EQUIV_DIFFERENT_EXIT) -o $$$$status -eq $(EQUIV_NO_ANSWER_EXIT)
endef

$(foreach level,$(LEVELS),$(eval $(call level_export,$(level))))

# testbench runs on the RTL, one for each plusargs entry of design.json
BENCH_DIR ?= $(BUILD_DIR)/bench
BENCH_TOP ?= $(call design_field,["bench"]["top"])
BENCH_FILES ?= $(call design_field,["bench"]["files"])
BENCH_INCLUDES ?= $(call design_field,["bench"]["inc"])
BENCH_PERIOD_NS ?= $(call design_field,["clocks"][0]["period_ns"])
BENCH_FAB_PERIOD_NS ?= $(call design_field,["clocks"][1]["period_ns"])
BENCH_TIMESCALE ?= $(call design_field,["bench"].get("timescale"))
MACRO_MODELS ?= $(shell python3 -c 'import tomllib; config = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")); \
    print(" ".join(file for macro in config.get("macro", []) for file in macro.get("model", [])))')

bench:
	$(if $(strip $(BENCH_TOP)),,$(error no bench in $(DESIGN_JSON)))
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' \
	    > $(BENCH_DIR)/runs.txt
	@failed=0; number=0; \
	while read -r plusargs; do \
	    number=$$((number + 1)); \
	    log=$(BENCH_DIR)/run$$number.log; \
	    if $(SIM) $(SIM_OPTS) $(foreach dir,$(RTL_INCLUDES) $(BENCH_INCLUDES),$(SIM_INCLUDE) $(dir)) \
	            $(RTL_FILES) $(filter-out $(BENCH_FILES),$(MACRO_MODELS)) $(BENCH_FILES) $(SIM_LIBRARIES) \
	            $(if $(BENCH_TIMESCALE),$(SIM_TIMESCALE) $(BENCH_TIMESCALE)) --top $(BENCH_TOP) \
	            $$plusargs +period_ns=$(BENCH_PERIOD_NS) +fab_period_ns=$(BENCH_FAB_PERIOD_NS) > $$log 2>&1 \
	            && tail -1 $$log | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "pass  $$plusargs"; \
	    else \
	        echo "FAIL  $$plusargs (see $$log)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$number -gt 0 && test $$failed -eq 0

# every bench run at each pair of pix and fab clock periods, one make bench each, side by side
BENCH_PERIODS ?= 0.902 0.904 0.908 0.909 0.910 0.912 0.916 1.042
BENCH_FAB_PERIODS ?= 2.5
BENCH_JOBS ?= 4
.PHONY: bench-periods
bench-periods:
	rm -rf $(BUILD_DIR)/bench_periods
	python3 scripts/bench_periods.py --work $(BUILD_DIR)/bench_periods --jobs $(BENCH_JOBS) \
	    --fab $(BENCH_FAB_PERIODS) -- $(BENCH_PERIODS)

# each deliberate bug of tests/faults in a copy of the sources, caught by the check it names
.PHONY: bench-faults
bench-faults:
	mkdir -p $(BUILD_DIR)/bench_faults
	python3 scripts/bench_faults.py --work $(BUILD_DIR)/bench_faults --sim "$(SIM) $(SIM_OPTS)" \
	    --include="$(SIM_INCLUDE)" --timescale="$(SIM_TIMESCALE)" --libraries="$(SIM_LIBRARIES)" $(FAULTS)

# reference model
model:
	python3 model/test_model.py

# the testbench's own model against the reference model on the bench's stimulus, result by result;
# the -bad run changes one bit of one bench result and passes only when the comparison reports it,
# and the -bad-idle run does the same to the bench's IDLE target at one pix edge
MODEL_CROSS_DIR := $(BUILD_DIR)/model_cross
MODEL_CROSS_SEED ?=
MODEL_CROSS_FLIP ?= 6000:9
MODEL_CROSS_IDLE_FLIP ?= 10000:0
.PHONY: model-cross model-cross-bad model-cross-bad-idle

$(MODEL_CROSS_DIR)/results.txt: FORCE
	mkdir -p $(MODEL_CROSS_DIR)
	$(SIM) $(SIM_OPTS) $(foreach dir,$(BENCH_INCLUDES),$(SIM_INCLUDE) $(dir)) tests/model_cross/model_cross_tb.sv \
	    $(if $(BENCH_TIMESCALE),$(SIM_TIMESCALE) $(BENCH_TIMESCALE)) --top model_cross_tb \
	    $(if $(MODEL_CROSS_SEED),+seed=$(MODEL_CROSS_SEED)) > $@.new 2> $(MODEL_CROSS_DIR)/sim.log \
	    || { tail -5 $@.new $(MODEL_CROSS_DIR)/sim.log; echo "FAIL  model cross: the simulator failed on the harness"; exit 1; }
	mv $@.new $@

model-cross: $(MODEL_CROSS_DIR)/results.txt
	python3 scripts/model_cross.py $<

model-cross-bad: $(MODEL_CROSS_DIR)/results.txt
	status=0; python3 scripts/model_cross.py $< --flip $(MODEL_CROSS_FLIP) > $(MODEL_CROSS_DIR)/bad.log 2>&1 || status=$$?; \
	cat $(MODEL_CROSS_DIR)/bad.log; \
	test $$status -eq 1 && grep -q '^MODEL CROSS DIFFERENCE at result $(firstword $(subst :, ,$(MODEL_CROSS_FLIP))) ' $(MODEL_CROSS_DIR)/bad.log

model-cross-bad-idle: $(MODEL_CROSS_DIR)/results.txt
	status=0; python3 scripts/model_cross.py $< --flip $(MODEL_CROSS_IDLE_FLIP) > $(MODEL_CROSS_DIR)/bad_idle.log 2>&1 || status=$$?; \
	cat $(MODEL_CROSS_DIR)/bad_idle.log; \
	test $$status -eq 1 && grep -q '^MODEL CROSS DIFFERENCE at result $(firstword $(subst :, ,$(MODEL_CROSS_IDLE_FLIP))) (idle,' \
	    $(MODEL_CROSS_DIR)/bad_idle.log

# formal proof that lane 5's in_valid stuck at 1, a surviving mutant, changes none of the evaluation
# array's outputs that the staging uses; the -bad run ties that input to 0 and passes only on a
# counterexample
FORMAL_DIR := $(BUILD_DIR)/formal
.PHONY: proof-lane-valid proof-lane-valid-bad

proof-lane-valid: TASK := proof
proof-lane-valid: VERDICT := PASS
proof-lane-valid-bad: TASK := bad
proof-lane-valid-bad: VERDICT := FAIL

proof-lane-valid proof-lane-valid-bad:
	mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/lane_valid_$(TASK) lane_valid.sby $(TASK) \
	    > $(CURDIR)/$(FORMAL_DIR)/lane_valid_$(TASK).log 2>&1 || { tail -20 $(CURDIR)/$(FORMAL_DIR)/lane_valid_$(TASK).log; exit 1; }
	grep -E 'summary: (Elapsed clock|engine|successful|counterexample|  failed)|DONE' $(FORMAL_DIR)/lane_valid_$(TASK).log
	test "$$(cut -d ' ' -f 1 $(FORMAL_DIR)/lane_valid_$(TASK)/status)" = $(VERDICT)

# formal proof that lane 1's in_valid with its reset left out, a surviving mutant, changes none of
# the evaluation array's outputs that the staging uses; the -bad run leaves out its load instead
# and passes only on a counterexample
.PHONY: proof-lane-reset proof-lane-reset-bad

proof-lane-reset: TASK := proof
proof-lane-reset: VERDICT := PASS
proof-lane-reset-bad: TASK := bad
proof-lane-reset-bad: VERDICT := FAIL

proof-lane-reset proof-lane-reset-bad:
	mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/lane_reset_$(TASK) lane_reset.sby $(TASK) \
	    > $(CURDIR)/$(FORMAL_DIR)/lane_reset_$(TASK).log 2>&1 || { tail -20 $(CURDIR)/$(FORMAL_DIR)/lane_reset_$(TASK).log; exit 1; }
	grep -E 'summary: (Elapsed clock|engine|successful|counterexample|  failed)|DONE' $(FORMAL_DIR)/lane_reset_$(TASK).log
	test "$$(cut -d ' ' -f 1 $(FORMAL_DIR)/lane_reset_$(TASK)/status)" = $(VERDICT)

# formal proof that the completion unit's head_buffer never reaches 3 after a reset, so that the
# message's read of buffer_quads never passes its three entries; the -bad run leaves out the
# reset and passes only on a counterexample
.PHONY: proof-head-buffer proof-head-buffer-bad

proof-head-buffer: TASK := proof
proof-head-buffer: VERDICT := PASS
proof-head-buffer-bad: TASK := bad
proof-head-buffer-bad: VERDICT := FAIL

proof-head-buffer proof-head-buffer-bad:
	mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/head_buffer_$(TASK) head_buffer.sby $(TASK) \
	    > $(CURDIR)/$(FORMAL_DIR)/head_buffer_$(TASK).log 2>&1 || { tail -20 $(CURDIR)/$(FORMAL_DIR)/head_buffer_$(TASK).log; exit 1; }
	grep -E 'summary: (Elapsed clock|engine|successful|counterexample|  failed)|DONE' $(FORMAL_DIR)/head_buffer_$(TASK).log
	test "$$(cut -d ' ' -f 1 $(FORMAL_DIR)/head_buffer_$(TASK)/status)" = $(VERDICT)

# formal proofs on two surviving mutants of the completion unit: write_index loaded in every cycle
# changes no output, and entry 2 of buffer_quads reset to 1 changes wc_quads only while wc_valid is
# low; each -bad run gives the mutant's copy a change that reaches a checked pin and passes only on
# a counterexample
.PHONY: proof-write-index proof-write-index-bad proof-buffer-quads proof-buffer-quads-bad

proof-write-index: TASK := index
proof-write-index: VERDICT := PASS
proof-write-index-bad: TASK := index_bad
proof-write-index-bad: VERDICT := FAIL
proof-buffer-quads: TASK := quads
proof-buffer-quads: VERDICT := PASS
proof-buffer-quads-bad: TASK := quads_bad
proof-buffer-quads-bad: VERDICT := FAIL

proof-write-index proof-write-index-bad proof-buffer-quads proof-buffer-quads-bad:
	mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/completion_$(TASK) completion_mutants.sby $(TASK) \
	    > $(CURDIR)/$(FORMAL_DIR)/completion_$(TASK).log 2>&1 || { tail -20 $(CURDIR)/$(FORMAL_DIR)/completion_$(TASK).log; exit 1; }
	grep -E 'summary: (Elapsed clock|engine|successful|counterexample|  failed)|DONE' $(FORMAL_DIR)/completion_$(TASK).log
	test "$$(cut -d ' ' -f 1 $(FORMAL_DIR)/completion_$(TASK)/status)" = $(VERDICT)

# formal proofs on two surviving mutants of the staging unit: read_valid_q stuck at 1 changes
# rfw_data only while rfw_valid is low, and group 1 writing every quad's offsets changes no output;
# each -bad run gives the mutant's copy a change that reaches a write and passes only on a
# counterexample
.PHONY: proof-read-valid proof-read-valid-bad proof-group-write proof-group-write-bad

proof-read-valid: TASK := valid
proof-read-valid: VERDICT := PASS
proof-read-valid-bad: TASK := valid_bad
proof-read-valid-bad: VERDICT := FAIL
proof-group-write: TASK := group
proof-group-write: VERDICT := PASS
proof-group-write-bad: TASK := group_bad
proof-group-write-bad: VERDICT := FAIL

proof-read-valid proof-read-valid-bad proof-group-write proof-group-write-bad:
	mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/stage_$(TASK) stage_mutants.sby $(TASK) \
	    > $(CURDIR)/$(FORMAL_DIR)/stage_$(TASK).log 2>&1 || { tail -20 $(CURDIR)/$(FORMAL_DIR)/stage_$(TASK).log; exit 1; }
	grep -E 'summary: (Elapsed clock|engine|successful|counterexample|  failed)|DONE' $(FORMAL_DIR)/stage_$(TASK).log
	test "$$(cut -d ' ' -f 1 $(FORMAL_DIR)/stage_$(TASK)/status)" = $(VERDICT)

# formal proofs on two surviving mutants of the evaluation lane: rest_live stuck at 1 in rest_upper,
# and the rest's trailing-zero count reading 6 or 7 as 5, each change no output of the lane; each -bad
# run gives the mutant's copy a change of the same net that reaches out_value and passes only on a
# counterexample
.PHONY: proof-rest-upper proof-rest-upper-bad proof-rest-trailing proof-rest-trailing-bad

proof-rest-upper: TASK := upper
proof-rest-upper: VERDICT := PASS
proof-rest-upper-bad: TASK := upper_bad
proof-rest-upper-bad: VERDICT := FAIL
proof-rest-trailing: TASK := trailing
proof-rest-trailing: VERDICT := PASS
proof-rest-trailing-bad: TASK := trailing_bad
proof-rest-trailing-bad: VERDICT := FAIL

proof-rest-upper proof-rest-upper-bad proof-rest-trailing proof-rest-trailing-bad:
	mkdir -p $(FORMAL_DIR)
	cd tests/formal && sby -f -d $(CURDIR)/$(FORMAL_DIR)/rest_$(TASK) lane_rest.sby $(TASK) \
	    > $(CURDIR)/$(FORMAL_DIR)/rest_$(TASK).log 2>&1 || { tail -20 $(CURDIR)/$(FORMAL_DIR)/rest_$(TASK).log; exit 1; }
	grep -E 'summary: (Elapsed clock|engine|successful|counterexample|  failed)|DONE' $(FORMAL_DIR)/rest_$(TASK).log
	test "$$(cut -d ' ' -f 1 $(FORMAL_DIR)/rest_$(TASK)/status)" = $(VERDICT)

# full rebuild: synthesis, the finished layout of each outline and its views; then every
# sign-off check of each under the release bars, and the power by unit beside the figure of the
# sign-off run that has just ended
SIGNOFF_RUN_OPTS ?= --release
signoff: synth finish views narrow_finish narrow_views
	status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory floorplan_check || status=1; \
	$(MAKE) --no-print-directory checks CHECK_LEVEL=galjoen_pis_narrow || status=1; \
	$(MAKE) --no-print-directory narrow_floorplan_check || status=1; \
	$(MAKE) --no-print-directory narrow_equiv || status=1; \
	$(MAKE) --no-print-directory final_equiv || status=1; \
	$(MAKE) --no-print-directory narrow_final_equiv || status=1; \
	$(MAKE) --no-print-directory mutant-proof || status=1; \
	$(MAKE) --no-print-directory mutant-proof-bit-2 || status=1; \
	$(MAKE) --no-print-directory proof-lane-valid || status=1; \
	$(MAKE) --no-print-directory proof-lane-reset || status=1; \
	$(MAKE) --no-print-directory proof-head-buffer || status=1; \
	$(MAKE) --no-print-directory proof-write-index || status=1; \
	$(MAKE) --no-print-directory proof-buffer-quads || status=1; \
	$(MAKE) --no-print-directory proof-read-valid || status=1; \
	$(MAKE) --no-print-directory proof-group-write || status=1; \
	$(MAKE) --no-print-directory proof-rest-upper || status=1; \
	$(MAKE) --no-print-directory proof-rest-trailing || status=1; \
	$(MAKE) --no-print-directory model-cross || status=1; \
	$(MAKE) --no-print-directory bench-faults || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RUN_OPTS) || status=1; \
	$(MAKE) --no-print-directory power-by-unit || status=1; \
	signoff run signoff/galjoen_pis_narrow.toml $(SIGNOFF_RUN_OPTS) || status=1; \
	$(MAKE) --no-print-directory power-by-unit CHECK_LEVEL=galjoen_pis_narrow || status=1; \
	exit $$status

# excerpt of the last sign-off report for runs/, named by RUN and the commit it was made from
SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/$(TOP)/report.json
SIGNOFF_EXCERPT ?= runs/signoff_excerpt.txt
.PHONY: signoff_excerpt
signoff_excerpt:
	@test -n "$(RUN)" || { echo "give the run's name: make signoff_excerpt RUN=..."; exit 1; }
	python3 scripts/signoff_excerpt.py $(SIGNOFF_REPORT) --run $(RUN) --commit $$(git rev-parse --short HEAD) \
	    $(EXCERPT_OPTS) > $(SIGNOFF_EXCERPT).new
	mv $(SIGNOFF_EXCERPT).new $(SIGNOFF_EXCERPT)

# what CI runs on every landing, on both outlines
CI_STEPS := check_tools model-cross ci_signoff synth $(PLACED_STAGE) ci_flow_checks equiv ci_early floorplan_check \
  narrow_$(PLACED_STAGE) narrow_ci_flow_checks narrow_equiv narrow_ci_early narrow_floorplan_check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	        echo "== $$step passed in $$((SECONDS - start)) s"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "== $$step FAILED after $$((SECONDS - start)) s"; \
	    fi; \
	done; \
	mkdir -p $(BUILD_DIR); \
	echo "$$passed passed, $$failed failed" | tee $(BUILD_DIR)/ci_summary.txt; \
	test $$failed -eq 0

check_tools:
	@for command in $(TOOL_COMMANDS) openroad signoff python3 tclsh; do \
	    command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "no ASAP7 platform under FLOW_HOME"; exit 1; }

ci_signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_ci

define level_ci
.PHONY: $(level_prefix.$(1))ci_flow_checks $(level_prefix.$(1))ci_early
$(level_prefix.$(1))ci_flow_checks: $(level_prefix.$(1))$(PLACED_STAGE)
	FLOW_LEVEL=$(1) DB=$(call level_db,$(PLACED_STAGE),$(1)) SDC_FILES="$(FUNC_SDC) $(SHIFT_SDC)" \
	    $(PNR) $(PNR_OPTS) scripts/ci_flow_checks.tcl 2>&1 | tee $(level_dir.$(1))/ci_flow_checks.log | grep -E '^(pass|FAIL) '

$(level_prefix.$(1))ci_early: $(level_dir.$(1))/export/$(TOP).def
	signoff run signoff/$(1).toml --early $(level_dir.$(1))/export/$(TOP).def --out $(level_dir.$(1))/signoff_early
endef

$(foreach level,$(LEVELS),$(eval $(call level_ci,$(level))))

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BENCH_DIR) $(MODEL_CROSS_DIR) $(STAMP_DIR)
