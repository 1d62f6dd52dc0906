FLOW_DESIGN := galjoen_pis
FLOW_NETLIST ?= $(BUILD_DIR)/synth/$(FLOW_DESIGN).v
FLOW_SDC ?= constraints/$(FLOW_DESIGN).func.sdc
FLOW_HOOKS ?= tools/hooks
FLOW_COMMON := flow/settings.tcl flow/views.tcl
PICTURE_TOOL ?= openroad

flow_db = $(BUILD_DIR)/$(1)/$(FLOW_DESIGN).odb

# $(call flow_stage,STAGE,INPUT) runs flow/STAGE.tcl on INPUT (the netlist or the database of
# the stage before) whenever the content of its inputs changes. Each stage keeps its log and
# run time beside its database, and a stage that fails leaves no database behind.
define flow_stage
$(eval $(call content_stamp,$(1),flow/$(1).tcl $(FLOW_COMMON) $(FLOW_SDC) $(2),$(PNR) $(PNR_OPTS),$(2)))

$(call flow_db,$(1)): $(STAMP_DIR)/$(1).stamp
	@test -n "$$(PNR)" || { echo "PNR names no place-and-route command"; exit 1; }
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	NETLIST=$$(FLOW_NETLIST) SDC=$$(FLOW_SDC) PREVIOUS_DB=$(2) STAGE_DIR=$$(@D) FLOW_HOOKS=$$(FLOW_HOOKS) \
	  $$(PNR) $$(PNR_OPTS) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 \
	  || { tail -20 $$(@D)/$(1).log; rm -f $$@; exit 1; }; \
	test -f $$@ || { echo "$(1) wrote no database"; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/runtime.txt

.PHONY: $(1)
$(1): $(call flow_db,$(1))
endef

$(eval $(call flow_stage,floorplan,$(FLOW_NETLIST)))
$(eval $(call flow_stage,pdn,$(call flow_db,floorplan)))
$(eval $(call flow_stage,scan_replace,$(call flow_db,pdn)))
$(eval $(call flow_stage,global_place,$(call flow_db,scan_replace)))
$(eval $(call flow_stage,scan_stitch,$(call flow_db,global_place)))
$(eval $(call flow_stage,detail_place,$(call flow_db,scan_stitch)))

# From the clock tree on, the stages also time and repair the shift mode.
export SHIFT_SDC := constraints/$(FLOW_DESIGN).shift.sdc
FLOW_COMMON += flow/modes.tcl flow/timing_summary.tcl flow/macro_pins.tcl $(SHIFT_SDC)

$(eval $(call flow_stage,cts,$(call flow_db,detail_place)))
$(eval $(call flow_stage,route,$(call flow_db,cts)))
$(eval $(call flow_stage,finish,$(call flow_db,route)))
$(eval $(call flow_stage,eco,$(call flow_db,finish)))

# GDS
# $(call stream_gds,STAGE) merges the stage's DEF with the cells' layouts. The register-file
# macros have no layout in the kit and stay empty cells.
PYTHON_EXE ?= python3
GDS_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GDS_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeregfile_128x64.lef)
GDS_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

define stream_gds
$(BUILD_DIR)/$(1)/$(FLOW_DESIGN).gds: $(call flow_db,$(1)) flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD_DIR)/$(1)/$(FLOW_DESIGN).def --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top $(FLOW_DESIGN) \
	  --allow-empty 'fakeregfile_128x64' --out $$@ > $(BUILD_DIR)/$(1)/gds.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/$(1)/gds.log; rm -f $$@; exit 1; }
endef

$(eval $(call stream_gds,finish))
$(eval $(call stream_gds,eco))

finish: $(BUILD_DIR)/finish/$(FLOW_DESIGN).gds

# The ECO's layout replaces the finish stage's DEF, GDS and netlists, which sign-off reads.
$(BUILD_DIR)/eco/installed: $(call flow_db,eco) $(BUILD_DIR)/eco/$(FLOW_DESIGN).gds $(BUILD_DIR)/finish/$(FLOW_DESIGN).gds
	for file in $(FLOW_DESIGN).def $(FLOW_DESIGN).gds $(FLOW_DESIGN).v $(FLOW_DESIGN).pg.v; do \
	  cp $(BUILD_DIR)/eco/$$file $(BUILD_DIR)/finish/$$file; \
	done
	touch $@

eco: $(BUILD_DIR)/eco/installed

# hand-off views
# Each timing model is written in a session with its corner alone, from the func constraints
# without set_driving_cell, which would add the port driver's delay to every arc.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := SS TT FF
# They are written from the finished layout. A layout that the ECO stage mended is installed
# there too, but its database stays in build/eco, so such a layout needs FINAL_DB set to it.
FINAL_DB ?= $(call flow_db,finish)
$(eval $(call content_stamp,views,flow/abstract.tcl flow/timing_model.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FINAL_DB),\
    $(PNR) $(PNR_OPTS) $(VIEW_CORNERS),$(BUILD_DIR)/finish/$(FLOW_DESIGN).gds))

$(VIEWS_DIR)/done: $(STAMP_DIR)/views.stamp
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(VIEWS_DIR)/model.sdc
	! cmp -s $(FLOW_SDC) $(VIEWS_DIR)/model.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner PREVIOUS_DB=$(FINAL_DB) MODEL_SDC=$(VIEWS_DIR)/model.sdc VIEWS_DIR=$(VIEWS_DIR) \
	    $(PNR) $(PNR_OPTS) flow/timing_model.tcl > $(VIEWS_DIR)/model_$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/model_$$corner.log; exit 1; }; \
	done
	PREVIOUS_DB=$(FINAL_DB) SPEF=$(VIEWS_DIR)/$(FLOW_DESIGN).SS.spef SDC=$(FLOW_SDC) VIEWS_DIR=$(VIEWS_DIR) \
	  $(PNR) $(PNR_OPTS) flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	cp $(BUILD_DIR)/finish/$(FLOW_DESIGN).gds $(BUILD_DIR)/finish/$(FLOW_DESIGN).v $(VIEWS_DIR)/
	touch $@

.PHONY: views
views: $(VIEWS_DIR)/done

# pictures
# Cells are drawn only at a scale of a few pixels a row, so the picture is taken large and
# then reduced.
$(BUILD_DIR)/detail_place/$(FLOW_DESIGN).png: $(call flow_db,detail_place) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/detail_place/$(FLOW_DESIGN).def \
	  PICTURE=$(BUILD_DIR)/detail_place/full.png PICTURE_WIDTH=1000 \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/detail_place/picture.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/detail_place/picture.log; exit 1; }
	magick $(BUILD_DIR)/detail_place/full.png -resize 480x -colors 64 $@

$(BUILD_DIR)/floorplan/$(FLOW_DESIGN).png: $(call flow_db,floorplan) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/floorplan/$(FLOW_DESIGN).def PICTURE=$@ PICTURE_WIDTH=480 \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(BUILD_DIR)/floorplan/picture.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/floorplan/picture.log; exit 1; }

$(BUILD_DIR)/finish/routed.png: $(BUILD_DIR)/finish/$(FLOW_DESIGN).gds flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/finish/$(FLOW_DESIGN).def \
	  PICTURE=$(BUILD_DIR)/finish/routed_full.png PICTURE_WIDTH=1000 \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/routed_picture.tcl > $(BUILD_DIR)/finish/picture.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/finish/picture.log; exit 1; }
	magick $(BUILD_DIR)/finish/routed_full.png -resize 480x -colors 64 $@

.PHONY: floorplan_picture placement_picture routed_picture
floorplan_picture: $(BUILD_DIR)/floorplan/$(FLOW_DESIGN).png
	mkdir -p doc/images
	cp $< doc/images/floorplan.png

placement_picture: $(BUILD_DIR)/detail_place/$(FLOW_DESIGN).png
	mkdir -p doc/images
	cp $< doc/images/placement.png

# floorplan and scan targets of the placed design
.PHONY: floorplan_check
floorplan_check: $(call flow_db,detail_place)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --netlist $(FLOW_NETLIST) \
	  --def $(BUILD_DIR)/detail_place/$(FLOW_DESIGN).def --chains $(BUILD_DIR)/scan_stitch/chains.txt

# The same check must fail on a copy of the layout with one quad pin moved to the east edge.
.PHONY: floorplan_check_moved_pin
floorplan_check_moved_pin: $(call flow_db,detail_place)
	awk -v east=$$(awk '/^DIEAREA/ {print $$7 - 100}' $(BUILD_DIR)/detail_place/$(FLOW_DESIGN).def) \
	  '/^ *- quad_tdata\[0\] / {moved = 1} moved && /PLACED/ {sub(/\( -?[0-9]+ /, "( " east " "); moved = 0} {print}' \
	  $(BUILD_DIR)/detail_place/$(FLOW_DESIGN).def > $(BUILD_DIR)/detail_place/moved_pin.def
	! python3 scripts/check_floorplan.py --settings flow/settings.tcl --netlist $(FLOW_NETLIST) \
	  --def $(BUILD_DIR)/detail_place/moved_pin.def --chains $(BUILD_DIR)/scan_stitch/chains.txt

# It must also fail on a copy whose die is one row taller than the frozen outline.
.PHONY: floorplan_check_taller_die
floorplan_check_taller_die: $(call flow_db,detail_place)
	awk '/^DIEAREA/ {$$8 = $$8 + 270} {print}' $(BUILD_DIR)/detail_place/$(FLOW_DESIGN).def \
	  > $(BUILD_DIR)/detail_place/taller_die.def
	! cmp -s $(BUILD_DIR)/detail_place/$(FLOW_DESIGN).def $(BUILD_DIR)/detail_place/taller_die.def
	! python3 scripts/check_floorplan.py --settings flow/settings.tcl --netlist $(FLOW_NETLIST) \
	  --def $(BUILD_DIR)/detail_place/taller_die.def --chains $(BUILD_DIR)/scan_stitch/chains.txt

routed_picture: $(BUILD_DIR)/finish/routed.png
	mkdir -p doc/images
	cp $< doc/images/routed.png
