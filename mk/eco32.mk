# revision 3.2, a metal-only change on the finished layout of 3.1
# The patch in eco/ is applied to a copy of the sources under $(BUILD_DIR)/eco32/src, never to the
# checkout. The patched design.json names its files under build/eco32/src for the sign-off
# command, so the targets here pass the copy's files to make themselves, and any BUILD_DIR works.
ECO32_DIR := $(BUILD_DIR)/eco32
ECO32_PATCH := eco/rev3_2.patch
ECO32_SOURCE := $(ECO32_DIR)/src
ECO32_DESIGN := $(ECO32_SOURCE)/design.json
ECO32_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.sh model/*.py tests/cases/* \
    tests/faults/*))
ECO32_NETLIST := $(ECO32_DIR)/synth/$(TOP).v
ECO32_CONFIG := signoff/$(TOP)_eco32.toml

ECO32_RTL = $(addprefix $(ECO32_SOURCE)/,$(RTL_FILES))
ECO32_BENCH = $(patsubst tb/%,$(ECO32_SOURCE)/tb/%,$(BENCH_FILES))
ECO32_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO32_DIR) DESIGN_JSON=$(ECO32_DESIGN) \
    RTL_FILES="$(ECO32_RTL)" BENCH_FILES="$(ECO32_BENCH)" BENCH_INCLUDES=$(ECO32_SOURCE)/tb

.PHONY: eco32_source eco32_synth eco32_bench eco32_bench_periods eco32_bench_faults eco32_model \
    eco32_model_cross eco32_model_bad eco32_signoff_function

$(eval $(call content_stamp,eco32_source,$(ECO32_COPIED) $(ECO32_PATCH)))

$(ECO32_DESIGN): $(STAMP_DIR)/eco32_source.stamp
	rm -rf $(ECO32_SOURCE)
	mkdir -p $(ECO32_SOURCE)
	cp --parents $(ECO32_COPIED) $(ECO32_SOURCE)/
	patch -d $(ECO32_SOURCE) -p1 -s --no-backup-if-mismatch < $(ECO32_PATCH)

eco32_source: $(ECO32_DESIGN)

# synthesis of the patched copy with the frozen settings, the reference of the ECO
$(ECO32_NETLIST): $(ECO32_DESIGN) FORCE
	$(ECO32_MAKE) synth

eco32_synth: $(ECO32_NETLIST)

# the twelve bench runs on the patched RTL, also at several clock periods
eco32_bench: $(ECO32_DESIGN)
	$(ECO32_MAKE) bench

eco32_bench_periods: $(ECO32_DESIGN)
	$(ECO32_MAKE) bench-periods

# The deliberate bugs of the patched copy, those of 3.1 and the IDLE and ID ones, each in a copy
# of that copy. The fault script reads design.json from its folder, so it gets 3.1's, whose file
# list equals the patched one without the build prefix.
ECO32_FAULTS := $(ECO32_DIR)/faults

eco32_bench_faults: $(ECO32_DESIGN)
	rm -rf $(ECO32_FAULTS)
	mkdir -p $(ECO32_FAULTS)/root
	cp -r $(ECO32_SOURCE)/rtl $(ECO32_SOURCE)/tb $(ECO32_SOURCE)/tests sim $(ECO32_FAULTS)/root/
	cp design.json $(ECO32_FAULTS)/root/
	cd $(ECO32_FAULTS)/root && python3 $(CURDIR)/scripts/bench_faults.py --work $(abspath $(ECO32_FAULTS))/work \
	    --sim "$(CURDIR)/$(SIM) $(SIM_OPTS)" --include="$(SIM_INCLUDE)" --timescale="$(SIM_TIMESCALE)" \
	    --libraries="$(SIM_LIBRARIES)" $(FAULTS)

# reference model of revision 3.2, with its self-test; the -bad run tries a copy whose idle
# register leaves out the quads that open a wave at its own edge, and passes only when the test fails
eco32_model: $(ECO32_DESIGN)
	cd $(ECO32_SOURCE) && python3 model/test_model.py

eco32_model_bad: $(ECO32_DESIGN)
	mkdir -p $(ECO32_DIR)/model_bad
	sed 's/idle.append(count + edge.opens == 0)/idle.append(count == 0)/' $(ECO32_SOURCE)/model/pis_model.py \
	    > $(ECO32_DIR)/model_bad/pis_model.py
	! cmp -s $(ECO32_SOURCE)/model/pis_model.py $(ECO32_DIR)/model_bad/pis_model.py
	! PIS_MODEL=$(abspath $(ECO32_DIR))/model_bad/pis_model.py python3 $(ECO32_SOURCE)/model/test_model.py

# the patched bench's own model against the patched reference model
ECO32_CROSS := $(ECO32_DIR)/model_cross

eco32_model_cross: $(ECO32_DESIGN)
	mkdir -p $(ECO32_CROSS)
	$(SIM) $(SIM_OPTS) $(SIM_INCLUDE) $(ECO32_SOURCE)/tb tests/model_cross/model_cross_tb.sv \
	    $(if $(BENCH_TIMESCALE),$(SIM_TIMESCALE) $(BENCH_TIMESCALE)) --top model_cross_tb \
	    > $(ECO32_CROSS)/results.txt 2> $(ECO32_CROSS)/sim.log \
	    || { tail -5 $(ECO32_CROSS)/results.txt $(ECO32_CROSS)/sim.log; exit 1; }
	python3 scripts/model_cross.py $(ECO32_CROSS)/results.txt --model $(ECO32_SOURCE)/model/pis_model.py

# The sign-off checks that need only the sources. The configuration names the copy under
# build/eco32, so BUILD_DIR must be build here.
eco32_signoff_function: $(ECO32_DESIGN)
	signoff run $(ECO32_CONFIG) --only lock,design,bench,coverage,mutants,rtl --out $(ECO32_DIR)/signoff

# layout of 3.2, the ECO on 3.1's routed database
# The stage first holds the start to the committed digest of 3.1's released base layers, so that
# the change lands on the layout that was taped out and not on a rebuild that differs from it.
ECO32_START := $(call flow_db,finish)
ECO32_START_DEF ?= $(BUILD_DIR)/finish/$(TOP).def
ECO32_LAYOUT := $(ECO32_DIR)/layout
ECO32_DB := $(ECO32_LAYOUT)/$(TOP).odb

.PHONY: eco32_layout eco32_layout_moved_start

$(eval $(call content_stamp,eco32_layout,flow/eco32.tcl $(FLOW_COMMON) $(FLOW_SDC) $(ECO32_START) $(ECO32_NETLIST) \
    $(BASE_DIGEST) scripts/base_digest.py,$(PNR) $(PNR_OPTS),$(ECO32_START) $(ECO32_NETLIST)))

$(ECO32_DB): $(STAMP_DIR)/eco32_layout.stamp
	python3 scripts/base_digest.py compare --def $(ECO32_START_DEF) --digest $(BASE_DIGEST)
	rm -rf $(@D)
	mkdir -p $(@D)
	start=$$(date +%s); \
	PREVIOUS_DB=$(ECO32_START) PATCHED_NETLIST=$(ECO32_NETLIST) SDC=$(FLOW_SDC) STAGE_DIR=$(@D) \
	  FLOW_HOOKS=$(FLOW_HOOKS) $(PNR) $(PNR_OPTS) flow/eco32.tcl > $(@D)/eco32.log 2>&1 \
	  || { tail -20 $(@D)/eco32.log; rm -f $@; exit 1; }; \
	echo "eco32 $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	python3 scripts/base_digest.py compare --def $(@D)/$(TOP).def --digest $(BASE_DIGEST)
	cat $(@D)/changes.txt

$(eval $(call stream_gds,eco32/layout))

eco32_layout: $(ECO32_LAYOUT)/$(TOP).gds

# The stage must stop before any layout work on a start with one spare flop a site away.
eco32_layout_moved_start: base_digest_check_moved
	! $(MAKE) --no-print-directory $(BUILD_DIR)/base_digest/eco32/$(TOP).odb ECO32_START_DEF=$(BUILD_DIR)/base_digest/moved.def \
	    ECO32_LAYOUT=$(BUILD_DIR)/base_digest/eco32

# project checks on the ECO layout
# The same scripts as for 3.1, on the ECO's database, parasitics and netlist, with the patched RTL
# and bench where a check simulates. The chains are 3.1's, since the ECO keeps every scan wire.
ECO32_CHECKS := $(ECO32_DIR)/checks
ECO32_CHECK_VARS = CHECK_DB=$(ECO32_DB) CHECK_DEF=$(ECO32_LAYOUT)/$(TOP).def CHECK_SPEF=$(ECO32_LAYOUT)/$(TOP).spef \
    CHECK_NETLIST=$(ECO32_LAYOUT)/$(TOP).v CHECK_SYNTH_NETLIST=$(ECO32_LAYOUT)/$(TOP).v CHECKS_DIR=$(ECO32_CHECKS) \
    RTL_FILES="$(ECO32_RTL)" BENCH_FILES="$(ECO32_BENCH)" BENCH_INCLUDES=$(ECO32_SOURCE)/tb \
    CHECK_VIEWS_DIR=$(ECO32_VIEWS)
ECO32_SIGNOFF_REPORT ?= $(BUILD_DIR)/signoff/$(TOP)-eco32/report.json
ECO32_CHECK_TARGETS := check-clock check-slvt check-grant-paths check-scan-shift check-xcheck check-gate-workload \
    check-lef-pins

.PHONY: eco32_checks eco32_equiv eco32_mask_layers eco32_mask_layers_moved eco32_power_by_unit

eco32_checks: $(ECO32_DB)
	@failed=0; \
	for check in $(ECO32_CHECK_TARGETS); do \
	    echo "== $$check (3.2)"; \
	    $(MAKE) --no-print-directory $$check $(ECO32_CHECK_VARS) || failed=$$((failed + 1)); \
	done; \
	for check in eco32_equiv eco32_mask_layers; do \
	    echo "== $$check (3.2)"; \
	    $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(ECO32_CHECK_TARGETS) eco32_equiv eco32_mask_layers) checks of 3.2 failed"; \
	test $$failed -eq 0

# the ECO netlist against the patched RTL
# The used spare flops keep their spare names in the layout, so the check reads a copy of the
# netlist in which they carry the names of the registers that they stand for, after the stage's
# record, and pairs them as it pairs every other register.
eco32_equiv: $(ECO32_DB)
	rm -f $(ECO32_DIR)/equiv/proved
	mkdir -p $(ECO32_DIR)/equiv_input
	python3 scripts/eco_register_names.py --netlist $(ECO32_LAYOUT)/$(TOP).v --changes $(ECO32_LAYOUT)/changes.txt \
	    --patched $(ECO32_NETLIST) --out $(ECO32_DIR)/equiv_input/$(TOP).v
	$(EQUIV_RUNNER) -work $(ECO32_DIR)/equiv -netlist $(ECO32_DIR)/equiv_input/$(TOP).v \
	    -stages $(ECO32_DIR)/synth/stages -top $(TOP) -parameters "EVAL_LANES=$(EVAL_LANES)" \
	    -clocks "pix_clk fab_clk" -constants "scan_en 0" -removed_ports scan_out $(EQUIV_OPTS) -- $(ECO32_RTL)
	touch $(ECO32_DIR)/equiv/proved

# mask layers that differ between the GDS of 3.1 and of 3.2: only metal and via layers may
MASK_LAYER_NAMES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
MASK_LAYERS_ALLOWED := ^(M[1-9]|V[1-8])\s
eco32_mask_layers: $(ECO32_LAYOUT)/$(TOP).gds $(BUILD_DIR)/finish/$(TOP).gds
	$(PYTHON_EXE) scripts/gds_layer_diff.py --before $(BUILD_DIR)/finish/$(TOP).gds --after $< --top $(TOP) \
	    --layer-names $(MASK_LAYER_NAMES) --allowed '$(MASK_LAYERS_ALLOWED)'

# It must fail on a copy of the ECO's GDS in which one cell instance stands a site further east.
eco32_mask_layers_moved: $(ECO32_LAYOUT)/$(TOP).gds $(BUILD_DIR)/finish/$(TOP).gds
	mkdir -p $(ECO32_DIR)/bad
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.read("$<"); top = layout.cell("$(TOP)"); \
	    inst = next(i for i in top.each_inst() if "_ASAP7_" in layout.cell(i.cell_index).name); \
	    inst.transform(db.Trans(54, 0)); layout.write("$(ECO32_DIR)/bad/moved.gds")'
	! $(PYTHON_EXE) scripts/gds_layer_diff.py --before $(BUILD_DIR)/finish/$(TOP).gds --after $(ECO32_DIR)/bad/moved.gds \
	    --top $(TOP) --layer-names $(MASK_LAYER_NAMES) --allowed '$(MASK_LAYERS_ALLOWED)'

eco32_power_by_unit: $(ECO32_DB)
	$(MAKE) --no-print-directory power-by-unit $(ECO32_CHECK_VARS) POWER_SIGNOFF_REPORT=$(ECO32_SIGNOFF_REPORT) \
	    POWER_REPORT=$(ECO32_CHECKS)/power_by_unit.txt

# hand-off views of 3.2, written as 3.1's from the ECO layout
ECO32_VIEWS := $(ECO32_DIR)/views
ECO32_VIEW_HEADER := generated by make eco32_views from the ECO layout of revision 3.2
$(eval $(call content_stamp,eco32_views,flow/abstract.tcl flow/timing_model.tcl $(FLOW_COMMON) $(FLOW_SDC) $(ECO32_DB),\
    $(PNR) $(PNR_OPTS) $(VIEW_CORNERS) $(ECO32_VIEW_HEADER),$(ECO32_LAYOUT)/$(TOP).gds))

$(ECO32_VIEWS)/done: $(STAMP_DIR)/eco32_views.stamp
	rm -rf $(ECO32_VIEWS)
	mkdir -p $(ECO32_VIEWS)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(ECO32_VIEWS)/model.sdc
	! cmp -s $(FLOW_SDC) $(ECO32_VIEWS)/model.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner PREVIOUS_DB=$(ECO32_DB) MODEL_SDC=$(ECO32_VIEWS)/model.sdc VIEWS_DIR=$(ECO32_VIEWS) \
	  VIEW_HEADER="$(ECO32_VIEW_HEADER)" $(PNR) $(PNR_OPTS) flow/timing_model.tcl > $(ECO32_VIEWS)/model_$$corner.log 2>&1 \
	    || { tail -20 $(ECO32_VIEWS)/model_$$corner.log; exit 1; }; \
	done
	PREVIOUS_DB=$(ECO32_DB) SDC=$(FLOW_SDC) VIEWS_DIR=$(ECO32_VIEWS) VIEW_HEADER="$(ECO32_VIEW_HEADER)" \
	  $(PNR) $(PNR_OPTS) flow/abstract.tcl > $(ECO32_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(ECO32_VIEWS)/abstract.log; exit 1; }
	cp $(ECO32_LAYOUT)/$(TOP).gds $(ECO32_LAYOUT)/$(TOP).v $(ECO32_LAYOUT)/$(TOP).spef $(ECO32_VIEWS)/
	touch $@

.PHONY: eco32_views eco32_views_commit
eco32_views: $(ECO32_VIEWS)/done

# The LEF, Liberty and SDC of 3.2 are committed beside 3.1's, whose pins the LEF keeps.
eco32_views_commit: $(ECO32_VIEWS)/done
	mkdir -p views/release-3.2
	cp $(addprefix $(ECO32_VIEWS)/,$(COMMITTED_VIEWS)) views/release-3.2/
