FLOW_DESIGN := galjoen_pis
FLOW_NETLIST ?= $(BUILD_DIR)/synth/$(FLOW_DESIGN).v
FLOW_SDC ?= constraints/$(FLOW_DESIGN).func.sdc
FLOW_HOOKS ?= tools/hooks
# the released pin order that every outline keeps (pin_order_reference in flow/settings.tcl)
PIN_ORDER_LEF := views/release-1.0/$(FLOW_DESIGN).lef
FLOW_COMMON := flow/settings.tcl flow/views.tcl $(PIN_ORDER_LEF)
PICTURE_TOOL ?= openroad

# levels
# Each level lays the same netlist out in its own outline (flow/settings.tcl), in its own build
# folder, with its own stamps and targets: galjoen_pis in build/STAGE under make STAGE, and
# galjoen_pis_narrow in build/narrow/STAGE under make narrow_STAGE.
LEVELS := galjoen_pis galjoen_pis_narrow
level_dir.galjoen_pis := $(BUILD_DIR)
level_dir.galjoen_pis_narrow := $(BUILD_DIR)/narrow
level_prefix.galjoen_pis :=
level_prefix.galjoen_pis_narrow := narrow_
NARROW_DIR := $(level_dir.galjoen_pis_narrow)

level_db = $(level_dir.$(2))/$(1)/$(FLOW_DESIGN).odb
flow_db = $(call level_db,$(1),galjoen_pis)
narrow_db = $(call level_db,$(1),galjoen_pis_narrow)

# $(call flow_stage,STAGE,INPUT,LEVEL) runs flow/STAGE.tcl on INPUT (the netlist or the database of
# the stage before) whenever the content of its inputs changes. Each stage keeps its log and
# run time beside its database, and a stage that fails leaves no database behind.
define flow_stage
$(eval $(call content_stamp,$(level_prefix.$(3))$(1),flow/$(1).tcl $(FLOW_COMMON) $(FLOW_SDC) $(2),$(PNR) $(PNR_OPTS),$(2)))

$(call level_db,$(1),$(3)): $(STAMP_DIR)/$(level_prefix.$(3))$(1).stamp
	@test -n "$$(PNR)" || { echo "PNR names no place-and-route command"; exit 1; }
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	FLOW_LEVEL=$(3) NETLIST=$$(FLOW_NETLIST) SDC=$$(FLOW_SDC) PREVIOUS_DB=$(2) STAGE_DIR=$$(@D) FLOW_HOOKS=$$(FLOW_HOOKS) \
	  $$(PNR) $$(PNR_OPTS) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 \
	  || { tail -20 $$(@D)/$(1).log; rm -f $$@; exit 1; }; \
	test -f $$@ || { echo "$(1) wrote no database"; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/runtime.txt

.PHONY: $(level_prefix.$(3))$(1)
$(level_prefix.$(3))$(1): $(call level_db,$(1),$(3))
endef

# $(call level_stages,STAGE PREVIOUS ...) defines each STAGE on the database of its PREVIOUS at every level
level_stages = $(foreach level,$(LEVELS),$(foreach pair,$(1),$(eval $(call flow_stage,$(firstword $(subst :, ,$(pair))),$(call level_db,$(lastword $(subst :, ,$(pair))),$(level)),$(level)))))

$(foreach level,$(LEVELS),$(eval $(call flow_stage,floorplan,$(FLOW_NETLIST),$(level))))
$(call level_stages,pdn:floorplan scan_replace:pdn global_place:scan_replace spares:global_place \
  scan_stitch:spares detail_place:scan_stitch)

# From the clock tree on, the stages also time and repair the shift mode.
export SHIFT_SDC := constraints/$(FLOW_DESIGN).shift.sdc
FLOW_COMMON += flow/modes.tcl flow/timing_summary.tcl flow/macro_pins.tcl $(SHIFT_SDC)

$(call level_stages,cts:detail_place route:cts finish:route eco:finish)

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
$(level_dir.$(2))/$(1)/$(FLOW_DESIGN).gds: $(call level_db,$(1),$(2)) flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(level_dir.$(2))/$(1)/$(FLOW_DESIGN).def --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --top $(FLOW_DESIGN) \
	  --allow-empty 'fakeregfile_128x64' --out $$@ > $(level_dir.$(2))/$(1)/gds.log 2>&1 \
	  || { tail -5 $(level_dir.$(2))/$(1)/gds.log; rm -f $$@; exit 1; }
endef

# The ECO's layout replaces the finish stage's DEF, GDS and netlists, which sign-off reads.
define install_eco
$(level_dir.$(1))/eco/installed: $(call level_db,eco,$(1)) $(level_dir.$(1))/eco/$(FLOW_DESIGN).gds $(level_dir.$(1))/finish/$(FLOW_DESIGN).gds
	for file in $(FLOW_DESIGN).def $(FLOW_DESIGN).gds $(FLOW_DESIGN).v $(FLOW_DESIGN).pg.v; do \
	  cp $(level_dir.$(1))/eco/$$$$file $(level_dir.$(1))/finish/$$$$file; \
	done
	touch $$@

$(level_prefix.$(1))finish: $(level_dir.$(1))/finish/$(FLOW_DESIGN).gds
$(level_prefix.$(1))eco: $(level_dir.$(1))/eco/installed
endef

$(foreach level,$(LEVELS),$(eval $(call stream_gds,finish,$(level))) $(eval $(call stream_gds,eco,$(level))) \
  $(eval $(call install_eco,$(level))))

# hand-off views
# Each timing model is written in a session with its corner alone, from the func constraints
# without set_driving_cell, which would add the port driver's delay to every arc.
VIEW_CORNERS := SS TT FF
VIEW_HEADER := generated by make views from the finished layout
# They are written from the finished layout. A layout that the ECO stage mended is installed
# there too, but its database stays in build/eco, so such a layout needs FINAL_DB set to it.
VIEWS_DIR := $(BUILD_DIR)/views
FINAL_DB ?= $(call flow_db,finish)
NARROW_VIEWS_DIR := $(NARROW_DIR)/views
NARROW_FINAL_DB ?= $(call narrow_db,finish)
views_dir.galjoen_pis := $(VIEWS_DIR)
views_dir.galjoen_pis_narrow := $(NARROW_VIEWS_DIR)
final_db.galjoen_pis := $(FINAL_DB)
final_db.galjoen_pis_narrow := $(NARROW_FINAL_DB)

# The LEF, Liberty and SDC views are committed under views/ (views/narrow/ for the narrow
# outline), so that the top can take them from a checkout. Sign-off holds each committed file
# equal to the one that make views has just written.
committed_dir.galjoen_pis := views
committed_dir.galjoen_pis_narrow := views/narrow
COMMITTED_VIEWS := $(FLOW_DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(FLOW_DESIGN).$(corner).lib) \
  $(FLOW_DESIGN).func.sdc $(FLOW_DESIGN).shift.sdc

define level_views
$(eval $(call content_stamp,$(level_prefix.$(1))views,flow/abstract.tcl flow/timing_model.tcl $(FLOW_COMMON) $(FLOW_SDC) $(final_db.$(1)),\
    $(PNR) $(PNR_OPTS) $(VIEW_CORNERS) $(VIEW_HEADER),$(level_dir.$(1))/finish/$(FLOW_DESIGN).gds))

$(views_dir.$(1))/done: $(STAMP_DIR)/$(level_prefix.$(1))views.stamp
	rm -rf $(views_dir.$(1))
	mkdir -p $(views_dir.$(1))
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(views_dir.$(1))/model.sdc
	! cmp -s $(FLOW_SDC) $(views_dir.$(1))/model.sdc
	for corner in $(VIEW_CORNERS); do \
	  FLOW_LEVEL=$(1) VIEW_CORNER=$$$$corner PREVIOUS_DB=$(final_db.$(1)) MODEL_SDC=$(views_dir.$(1))/model.sdc \
	  VIEWS_DIR=$(views_dir.$(1)) VIEW_HEADER="$(VIEW_HEADER)" $(PNR) $(PNR_OPTS) flow/timing_model.tcl \
	    > $(views_dir.$(1))/model_$$$$corner.log 2>&1 || { tail -20 $(views_dir.$(1))/model_$$$$corner.log; exit 1; }; \
	done
	FLOW_LEVEL=$(1) PREVIOUS_DB=$(final_db.$(1)) SDC=$(FLOW_SDC) VIEWS_DIR=$(views_dir.$(1)) VIEW_HEADER="$(VIEW_HEADER)" \
	  $(PNR) $(PNR_OPTS) flow/abstract.tcl > $(views_dir.$(1))/abstract.log 2>&1 \
	  || { tail -20 $(views_dir.$(1))/abstract.log; exit 1; }
	cp $(level_dir.$(1))/finish/$(FLOW_DESIGN).gds $(level_dir.$(1))/finish/$(FLOW_DESIGN).v $(views_dir.$(1))/
	touch $$@

.PHONY: $(level_prefix.$(1))views $(level_prefix.$(1))views_commit
$(level_prefix.$(1))views: $(views_dir.$(1))/done

$(level_prefix.$(1))views_commit: $(views_dir.$(1))/done
	mkdir -p $(committed_dir.$(1))
	cp $(addprefix $(views_dir.$(1))/,$(COMMITTED_VIEWS)) $(committed_dir.$(1))/
endef

$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# pictures
# Cells are drawn only at a scale of a few pixels a row, so the picture is taken large and
# then reduced. The narrow outline's pictures go beside the others as narrow_NAME.png.
define level_pictures
$(level_dir.$(1))/detail_place/$(FLOW_DESIGN).png: $(call level_db,detail_place,$(1)) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def \
	  PICTURE=$(level_dir.$(1))/detail_place/full.png PICTURE_WIDTH=1000 \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(level_dir.$(1))/detail_place/picture.log 2>&1 \
	  || { tail -5 $(level_dir.$(1))/detail_place/picture.log; exit 1; }
	magick $(level_dir.$(1))/detail_place/full.png -resize 480x -colors 64 $$@

$(level_dir.$(1))/floorplan/$(FLOW_DESIGN).png: $(call level_db,floorplan,$(1)) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(level_dir.$(1))/floorplan/$(FLOW_DESIGN).def PICTURE=$$@ PICTURE_WIDTH=480 \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(level_dir.$(1))/floorplan/picture.log 2>&1 \
	  || { tail -5 $(level_dir.$(1))/floorplan/picture.log; exit 1; }

$(level_dir.$(1))/finish/routed.png: $(level_dir.$(1))/finish/$(FLOW_DESIGN).gds flow/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(level_dir.$(1))/finish/$(FLOW_DESIGN).def \
	  PICTURE=$(level_dir.$(1))/finish/routed_full.png PICTURE_WIDTH=1000 \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/routed_picture.tcl > $(level_dir.$(1))/finish/picture.log 2>&1 \
	  || { tail -5 $(level_dir.$(1))/finish/picture.log; exit 1; }
	magick $(level_dir.$(1))/finish/routed_full.png -resize 480x -colors 64 $$@

.PHONY: $(level_prefix.$(1))floorplan_picture $(level_prefix.$(1))placement_picture $(level_prefix.$(1))routed_picture
$(level_prefix.$(1))floorplan_picture: $(level_dir.$(1))/floorplan/$(FLOW_DESIGN).png
	mkdir -p doc/images
	cp $$< doc/images/$(level_prefix.$(1))floorplan.png

$(level_prefix.$(1))placement_picture: $(level_dir.$(1))/detail_place/$(FLOW_DESIGN).png
	mkdir -p doc/images
	cp $$< doc/images/$(level_prefix.$(1))placement.png

$(level_prefix.$(1))routed_picture: $(level_dir.$(1))/finish/routed.png
	mkdir -p doc/images
	cp $$< doc/images/$(level_prefix.$(1))routed.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_pictures,$(level))))

# floorplan and scan targets of the placed design
# $(call check_floorplan,LEVEL,DEF,SETTINGS,NETLIST) runs the check on one input of a level
check_floorplan = python3 scripts/check_floorplan.py --level $(1) --settings $(3) --netlist $(4) --def $(2) \
  --chains $(level_dir.$(1))/scan_stitch/chains.txt --spares $(level_dir.$(1))/spares/spares.txt

define level_floorplan_checks
$(level_prefix.$(1))floorplan_check: $(call level_db,detail_place,$(1))
	$(call check_floorplan,$(1),$(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def,flow/settings.tcl,$(FLOW_NETLIST))

# The same check must fail on a copy of the layout with one quad pin moved to the east edge.
$(level_prefix.$(1))floorplan_check_moved_pin: $(call level_db,detail_place,$(1))
	awk -v east=$$$$(awk '/^DIEAREA/ {print $$$$7 - 100}' $(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def) \
	  '/^ *- quad_tdata\[0\] / {moved = 1} moved && /PLACED/ {sub(/\( -?[0-9]+ /, "( " east " "); moved = 0} {print}' \
	  $(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def > $(level_dir.$(1))/detail_place/moved_pin.def
	! $(call check_floorplan,$(1),$(level_dir.$(1))/detail_place/moved_pin.def,flow/settings.tcl,$(FLOW_NETLIST))

# It must also fail on a copy whose die is one row taller than the level's outline.
$(level_prefix.$(1))floorplan_check_taller_die: $(call level_db,detail_place,$(1))
	awk '/^DIEAREA/ {$$$$8 = $$$$8 + 270} {print}' $(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def \
	  > $(level_dir.$(1))/detail_place/taller_die.def
	! cmp -s $(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def $(level_dir.$(1))/detail_place/taller_die.def
	! $(call check_floorplan,$(1),$(level_dir.$(1))/detail_place/taller_die.def,flow/settings.tcl,$(FLOW_NETLIST))

# It must fail on settings whose frozen netlist is 5% larger, and on a netlist that holds every
# cell twice, which no longer fits the outline.
$(level_prefix.$(1))floorplan_check_freeze_area: $(call level_db,detail_place,$(1))
	awk '$$$$1 == "set" && $$$$2 == "freeze_cell_area" {$$$$3 = $$$$3 * 1.05} {print}' flow/settings.tcl \
	  > $(level_dir.$(1))/detail_place/large_freeze.tcl
	! cmp -s flow/settings.tcl $(level_dir.$(1))/detail_place/large_freeze.tcl
	! $(call check_floorplan,$(1),$(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def,$(level_dir.$(1))/detail_place/large_freeze.tcl,$(FLOW_NETLIST))

$(level_prefix.$(1))floorplan_check_double_netlist: $(call level_db,detail_place,$(1))
	cat $(FLOW_NETLIST) $(FLOW_NETLIST) > $(level_dir.$(1))/detail_place/double_netlist.v
	! $(call check_floorplan,$(1),$(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def,flow/settings.tcl,$(level_dir.$(1))/detail_place/double_netlist.v)

# It must fail on a copy in which a spare gate's input hangs on the first flop of its group's
# pair, and on one in which the layout lacks a group that the record names.
$(level_prefix.$(1))floorplan_check_spare_load: $(call level_db,detail_place,$(1))
	awk '/^ *- spare_00_flop_0_qn / {sub(/spare_00_flop_0_qn/, "& ( spare_00_nand_0 A )")} {print}' \
	  $(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def > $(level_dir.$(1))/detail_place/spare_load.def
	! cmp -s $(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def $(level_dir.$(1))/detail_place/spare_load.def
	! $(call check_floorplan,$(1),$(level_dir.$(1))/detail_place/spare_load.def,flow/settings.tcl,$(FLOW_NETLIST))

$(level_prefix.$(1))floorplan_check_spare_missing: $(call level_db,detail_place,$(1))
	awk '/^ *- spare_05_/ {skip = 1} skip && /;/ {skip = 0; next} !skip {print}' \
	  $(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def > $(level_dir.$(1))/detail_place/spare_missing.def
	! cmp -s $(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def $(level_dir.$(1))/detail_place/spare_missing.def
	! $(call check_floorplan,$(1),$(level_dir.$(1))/detail_place/spare_missing.def,flow/settings.tcl,$(FLOW_NETLIST))

.PHONY: $(addprefix $(level_prefix.$(1))floorplan_check,_moved_pin _taller_die _freeze_area _double_netlist _spare_load _spare_missing)
endef

.PHONY: floorplan_check narrow_floorplan_check
$(foreach level,$(LEVELS),$(eval $(call level_floorplan_checks,$(level))))

# base layers
# A metal-only change must land on the base layers that were taped out, so the digest of the
# released 4.2 layout is committed and a rebuilt start is compared with it, not with itself.
# The digests of 3.1, 4.0 and 4.1 stay in views/release-3.1, views/release-4.0 and
# views/release-4.1-narrow for changes on those layouts.
BASE_DIGEST ?= views/release-4.2/$(FLOW_DESIGN).base.txt
BASE_DEF ?= $(BUILD_DIR)/finish/$(FLOW_DESIGN).def
.PHONY: base_digest base_digest_check base_digest_check_moved
base_digest:
	@test -n "$(RUN)" || { echo "give the release run and its commit: make base_digest RUN='release-N at abc1234'"; exit 1; }
	mkdir -p $(dir $(BASE_DIGEST))
	python3 scripts/base_digest.py write --def $(BASE_DEF) --source "$(RUN)" > $(BASE_DIGEST).new
	mv $(BASE_DIGEST).new $(BASE_DIGEST)

base_digest_check:
	python3 scripts/base_digest.py compare --def $(BASE_DEF) --digest $(BASE_DIGEST)

# The narrow outline's released base layers (revision 4.2) have their own digest; the narrow_
# targets compare its rebuilt layout with that one in the same way.
NARROW_BASE = BASE_DIGEST=views/release-4.2-narrow/$(FLOW_DESIGN).base.txt \
  BASE_DEF=$(NARROW_DIR)/finish/$(FLOW_DESIGN).def
.PHONY: narrow_base_digest narrow_base_digest_check narrow_base_digest_check_moved
narrow_base_digest narrow_base_digest_check narrow_base_digest_check_moved:
	$(MAKE) $(patsubst narrow_%,%,$@) $(NARROW_BASE)

# The comparison must fail on a copy of the start in which one spare flop sits a site further east.
base_digest_check_moved:
	mkdir -p $(BUILD_DIR)/base_digest
	awk '/^ *- spare_00_flop_0 / {match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3) + 54; \
	  sub(/\( [0-9]+ /, "( " x " ")} {print}' \
	  $(BASE_DEF) > $(BUILD_DIR)/base_digest/moved.def
	! cmp -s $(BASE_DEF) $(BUILD_DIR)/base_digest/moved.def
	! python3 scripts/base_digest.py compare --def $(BUILD_DIR)/base_digest/moved.def --digest $(BASE_DIGEST)

# map of the spare groups: grid groups red, groups beside units orange, fab_clk groups blue
define level_spare_map
.PHONY: $(level_prefix.$(1))spare_map
$(level_prefix.$(1))spare_map: $(call level_db,detail_place,$(1)) scripts/spare_map.py
	mkdir -p doc/images
	python3 scripts/spare_map.py --def $(level_dir.$(1))/detail_place/$(FLOW_DESIGN).def \
	  --spares $(level_dir.$(1))/spares/spares.txt --macro fakeregfile_128x64:8.36:33.6 \
	  --out doc/images/$(level_prefix.$(1))spares.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_spare_map,$(level))))
