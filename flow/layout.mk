# Layout of the tile and the top: floorplan, power grid, placement, scan, clock tree, routing, GDS
# and the tile's views
# Each stage reads the previous stage's database and reruns only when the content of its inputs
# or its settings change (stamp_rule in the Makefile).

PNR_CPUS ?= 0-$(shell echo $$(($(PNR_THREADS) - 1)))
PNR_RUN ?= taskset -c $(PNR_CPUS) $(PNR) -exit -no_splash -threads $(PNR_THREADS)
PNR_HOOKS ?= tools/pnr_hooks.tcl
OPENROAD ?= openroad
IMAGE_SCALE ?= magick
KLAYOUT ?= klayout

.PHONY: floorplan-tile place-tile scan-tile cts-tile route-tile final-tile views-tile views-tile-shift layout-tile \
  views-top views-top-shift \
  floorplan-top place-top scan-top cts-top route-top final-top layout-top layout check-floorplan \
  check-floorplan-tile check-floorplan-top check-floorplan-selftest check-final check-final-tile check-final-top \
  check-final-selftest

# Kit views
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
LAYOUT_LIBS := $(call corner_libs,SS) $(call corner_libs,TT) $(call corner_libs,FF)
LAYOUT_ENV := PLATFORM_DIR=$(PLATFORM_DIR) KIT_LEFS='$(KIT_LEFS)' SIGNOFF_MODE=func PNR_HOOKS=$(PNR_HOOKS) \
  LIBERTY_SS='$(call corner_libs,SS)' LIBERTY_TT='$(call corner_libs,TT)' LIBERTY_FF='$(call corner_libs,FF)'
LAYOUT_SETTINGS := $(PNR_RUN) $(KIT_LEFS) $(LAYOUT_LIBS)
LAYOUT_COMMON := flow/setup.tcl flow/floorplan_settings.tcl $(PNR_HOOKS)
STAGE_COMMON := $(LAYOUT_COMMON) flow/stage_settings.tcl
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# $(call layout_stage,STAGE_DIR,SCRIPT,LOG,EXTRA_ENV)
define layout_stage
@echo "$(2) $(4) > $(3)"
@$(LAYOUT_ENV) STAGE_DIR=$(1) $(4) $(PNR_RUN) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
@grep -E '^(tile outline|top outline|spare cells|scan (swap|stitch)|[a-z]+ timing|[a-z]+ overflow|[a-z]+ (router check|antenna violations|hold repair|port buffers)|route violations|final (cells|utilization|hold buffers|clock)|views clock|clock (balance|pairs)|Design area)' $(3) || true
endef

# $(call layout_gds,DESIGN,DEF,LEFS,BLOCK_GDS,GDS,LOG)
define layout_gds
@echo "flow/gds.py $(1) > $(6)"
@GDS_DESIGN=$(1) GDS_TECH=$(KLAYOUT_TECH) GDS_DEF=$(2) GDS_LEFS='$(3)' GDS_CELLS='$(KIT_GDS)' GDS_BLOCKS='$(4)' \
  GDS_OUT=$(5) $(KLAYOUT) -zz -r flow/gds.py > $(6) 2>&1 || { tail -n 30 $(6); exit 1; }
@grep '^gds:' $(6)
endef

# $(call layout_picture,DEF,BLOCK_LEF,PICTURE,LOG)
# Cells are drawn only from about two pixels a row, so the picture is made at twice the size
# wanted and scaled down afterwards.
define layout_picture
@echo "flow/picture.tcl $(1) > $(4)"
@QT_QPA_PLATFORM=offscreen KIT_LEFS='$(KIT_LEFS)' TILE_LEF='$(2)' DEF=$(1) PICTURE=$(basename $(3))_full.png \
  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }
@$(IMAGE_SCALE) $(basename $(3))_full.png -resize 50% $(3)
endef

# Tile
TILE_LEF := $(TILE_DIR)/mlse_tile.lef
TILE_VIEWS := $(TILE_LEF) $(foreach corner,SS TT FF,$(TILE_DIR)/mlse_tile_$(corner).lib)
TILE_PLACED_DEF := $(TILE_DIR)/placed.def
TILE_PLACED_NETLIST := $(TILE_DIR)/placed.v
TILE_FINAL := $(TILE_DIR)/final.odb $(foreach corner,SS TT FF,$(TILE_DIR)/final_$(corner).spef)
TILE_ENV := NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC)

$(eval $(call stamp_rule,$(TILE_DIR)/floorplan.sha,$(TILE_NETLIST) $(TILE_SDC) flow/tile/floorplan.tcl \
  flow/scan_swap.tcl $(LAYOUT_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TILE_DIR)/pdn.sha,$(TILE_DIR)/floorplan.odb flow/tile/pdn.tcl \
  $(LAYOUT_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TILE_DIR)/placed.sha,$(TILE_DIR)/pdn.odb $(TILE_SDC) flow/tile/place.tcl flow/spare_cells.tcl \
  $(LAYOUT_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TILE_DIR)/scan.sha,$(TILE_DIR)/placed.odb $(TILE_SDC) flow/tile/scan.tcl \
  flow/scan_stitch.tcl $(STAGE_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TILE_DIR)/cts.sha,$(TILE_DIR)/scan.odb $(TILE_SDC) flow/tile/cts.tcl \
  $(STAGE_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TILE_DIR)/grt.sha,$(TILE_DIR)/cts.odb $(TILE_SDC) flow/tile/grt.tcl \
  $(STAGE_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TILE_DIR)/route.sha,$(TILE_DIR)/grt.odb $(TILE_SDC) flow/tile/route.tcl \
  $(STAGE_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TILE_DIR)/final.sha,$(TILE_DIR)/route.odb $(TILE_SDC) flow/tile/final.tcl \
  $(STAGE_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TILE_DIR)/gds.sha,$(TILE_DIR)/final.def $(KIT_LEFS) $(KIT_GDS) $(KLAYOUT_TECH) \
  flow/gds.py,$(KLAYOUT)))
$(eval $(call stamp_rule,$(TILE_DIR)/picture.sha,$(TILE_DIR)/final.def flow/picture.tcl,$(OPENROAD) $(IMAGE_SCALE)))
$(eval $(call stamp_rule,$(TILE_DIR)/views.sha,$(TILE_FINAL) $(TILE_SDC) flow/tile/views.tcl \
  $(LAYOUT_COMMON),$(LAYOUT_SETTINGS)))
$(TILE_DIR)/floorplan.sha: $(TILE_NETLIST)
$(TILE_DIR)/pdn.sha: $(TILE_DIR)/floorplan.odb
$(TILE_DIR)/placed.sha: $(TILE_DIR)/pdn.odb
$(TILE_DIR)/scan.sha: $(TILE_DIR)/placed.odb
$(TILE_DIR)/cts.sha: $(TILE_DIR)/scan.odb
$(TILE_DIR)/grt.sha: $(TILE_DIR)/cts.odb
$(TILE_DIR)/route.sha: $(TILE_DIR)/grt.odb
$(TILE_DIR)/final.sha: $(TILE_DIR)/route.odb
$(TILE_DIR)/gds.sha $(TILE_DIR)/picture.sha: $(TILE_DIR)/final.def
$(TILE_DIR)/views.sha: $(TILE_FINAL)

$(TILE_DIR)/floorplan.odb $(TILE_DIR)/floorplan.def &: $(TILE_DIR)/floorplan.sha | $(LAYOUT_LIBS)
	$(call layout_stage,$(TILE_DIR),flow/tile/floorplan.tcl,$(TILE_DIR)/floorplan.log,$(TILE_ENV))

$(TILE_DIR)/pdn.odb $(TILE_DIR)/pdn.def &: $(TILE_DIR)/pdn.sha
	$(call layout_stage,$(TILE_DIR),flow/tile/pdn.tcl,$(TILE_DIR)/pdn.log,$(TILE_ENV))

$(TILE_DIR)/placed.odb $(TILE_PLACED_DEF) $(TILE_PLACED_NETLIST) $(TILE_DIR)/spare_sites.txt &: $(TILE_DIR)/placed.sha
	$(call layout_stage,$(TILE_DIR),flow/tile/place.tcl,$(TILE_DIR)/place.log,$(TILE_ENV))

$(TILE_DIR)/scan.odb $(TILE_DIR)/scan.def $(TILE_DIR)/scan_chains.txt &: $(TILE_DIR)/scan.sha
	$(call layout_stage,$(TILE_DIR),flow/tile/scan.tcl,$(TILE_DIR)/scan.log,$(TILE_ENV))

$(TILE_DIR)/cts.odb $(TILE_DIR)/cts.def &: $(TILE_DIR)/cts.sha
	$(call layout_stage,$(TILE_DIR),flow/tile/cts.tcl,$(TILE_DIR)/cts.log,$(TILE_ENV))

$(TILE_DIR)/grt.odb $(TILE_DIR)/grt.def &: $(TILE_DIR)/grt.sha
	$(call layout_stage,$(TILE_DIR),flow/tile/grt.tcl,$(TILE_DIR)/grt.log,$(TILE_ENV))

$(TILE_DIR)/route.odb $(TILE_DIR)/route.def &: $(TILE_DIR)/route.sha
	$(call layout_stage,$(TILE_DIR),flow/tile/route.tcl,$(TILE_DIR)/route.log,$(TILE_ENV))

$(TILE_FINAL) $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final_physical.v &: $(TILE_DIR)/final.sha
	$(call layout_stage,$(TILE_DIR),flow/tile/final.tcl,$(TILE_DIR)/final.log,$(TILE_ENV))

$(TILE_DIR)/final.gds: $(TILE_DIR)/gds.sha
	$(call layout_gds,mlse_tile,$(TILE_DIR)/final.def,$(KIT_LEFS),,$@,$(TILE_DIR)/gds.log)

$(TILE_DIR)/final.png: $(TILE_DIR)/picture.sha
	$(call layout_picture,$(TILE_DIR)/final.def,,$@,$(TILE_DIR)/picture.log)

# One session for each corner, since a session with several would give every view the slow
# clock-to-output.
$(TILE_VIEWS) &: $(TILE_DIR)/views.sha
	$(call layout_stage,$(TILE_DIR),flow/tile/views.tcl,$(TILE_DIR)/views_SS.log,$(TILE_ENV) CORNER=SS)
	$(call layout_stage,$(TILE_DIR),flow/tile/views.tcl,$(TILE_DIR)/views_TT.log,$(TILE_ENV) CORNER=TT)
	$(call layout_stage,$(TILE_DIR),flow/tile/views.tcl,$(TILE_DIR)/views_FF.log,$(TILE_ENV) CORNER=FF)

# Shift views, one session for each corner as for func
TILE_SHIFT_VIEWS := $(foreach corner,SS TT FF,$(TILE_DIR)/mlse_tile_shift_$(corner).lib)
$(eval $(call stamp_rule,$(TILE_DIR)/views_shift.sha,$(TILE_FINAL) $(TILE_SDC) flow/tile/views.tcl \
  constraints/scan_enable.tcl $(LAYOUT_COMMON),$(LAYOUT_SETTINGS)))
$(TILE_DIR)/views_shift.sha: $(TILE_FINAL)

$(TILE_SHIFT_VIEWS) &: $(TILE_DIR)/views_shift.sha
	$(foreach corner,SS TT FF,$(call layout_stage,$(TILE_DIR),flow/tile/views.tcl,$(TILE_DIR)/views_shift_$(corner).log,\
	  $(TILE_ENV) SIGNOFF_MODE=shift CORNER=$(corner))$(newline))

floorplan-tile: $(TILE_DIR)/pdn.odb
place-tile: $(TILE_DIR)/placed.odb
scan-tile: $(TILE_DIR)/scan.odb
cts-tile: $(TILE_DIR)/cts.odb
route-tile: $(TILE_DIR)/route.odb
final-tile: $(TILE_FINAL) $(TILE_DIR)/final.gds $(TILE_DIR)/final.png
views-tile: $(TILE_VIEWS)
views-tile-shift: $(TILE_SHIFT_VIEWS)
layout-tile: final-tile views-tile

# Top
TOP_PLACED_DEF := $(TOP_DIR)/placed.def
TOP_PLACED_NETLIST := $(TOP_DIR)/placed.v
TOP_PICTURE := $(TOP_DIR)/placed.png
TOP_FINAL := $(TOP_DIR)/final.odb $(foreach corner,SS TT FF,$(TOP_DIR)/final_$(corner).spef)
TOP_ENV := NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_VIEW_DIR=$(TILE_DIR)

$(eval $(call stamp_rule,$(TOP_DIR)/floorplan.sha,$(TOP_NETLIST) $(TOP_SDC) $(TILE_VIEWS) \
  flow/top/floorplan.tcl flow/scan_swap.tcl $(LAYOUT_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TOP_DIR)/pdn.sha,$(TOP_DIR)/floorplan.odb flow/top/pdn.tcl \
  $(LAYOUT_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TOP_DIR)/placed.sha,$(TOP_DIR)/pdn.odb $(TOP_SDC) $(TILE_VIEWS) flow/top/place.tcl flow/spare_cells.tcl \
  $(LAYOUT_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TOP_DIR)/picture.sha,$(TOP_PLACED_DEF) $(TILE_LEF) flow/picture.tcl,\
  $(OPENROAD) $(IMAGE_SCALE)))
$(eval $(call stamp_rule,$(TOP_DIR)/scan.sha,$(TOP_DIR)/placed.odb $(TOP_SDC) $(TILE_VIEWS) flow/top/scan.tcl \
  flow/scan_stitch.tcl $(STAGE_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TOP_DIR)/cts.sha,$(TOP_DIR)/scan.odb $(TOP_SDC) $(TILE_VIEWS) flow/top/cts.tcl flow/top/clock_pairs.tcl \
  $(STAGE_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TOP_DIR)/grt.sha,$(TOP_DIR)/cts.odb $(TOP_SDC) $(TILE_VIEWS) flow/top/grt.tcl \
  $(STAGE_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TOP_DIR)/route.sha,$(TOP_DIR)/grt.odb $(TOP_SDC) $(TILE_VIEWS) flow/top/route.tcl flow/top/clock_pairs.tcl \
  $(STAGE_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TOP_DIR)/final.sha,$(TOP_DIR)/route.odb $(TOP_SDC) $(TILE_VIEWS) flow/top/final.tcl \
  $(STAGE_COMMON),$(LAYOUT_SETTINGS)))
$(eval $(call stamp_rule,$(TOP_DIR)/gds.sha,$(TOP_DIR)/final.def $(TILE_LEF) $(TILE_DIR)/final.gds $(KIT_LEFS) \
  $(KIT_GDS) $(KLAYOUT_TECH) flow/gds.py,$(KLAYOUT)))
$(eval $(call stamp_rule,$(TOP_DIR)/final_picture.sha,$(TOP_DIR)/final.def $(TILE_LEF) flow/picture.tcl,\
  $(OPENROAD) $(IMAGE_SCALE)))
$(TOP_DIR)/floorplan.sha: $(TOP_NETLIST) $(TILE_VIEWS)
$(TOP_DIR)/pdn.sha: $(TOP_DIR)/floorplan.odb
$(TOP_DIR)/placed.sha: $(TOP_DIR)/pdn.odb
$(TOP_DIR)/picture.sha: $(TOP_PLACED_DEF)
$(TOP_DIR)/scan.sha: $(TOP_DIR)/placed.odb
$(TOP_DIR)/cts.sha: $(TOP_DIR)/scan.odb
$(TOP_DIR)/grt.sha: $(TOP_DIR)/cts.odb
$(TOP_DIR)/route.sha: $(TOP_DIR)/grt.odb
$(TOP_DIR)/final.sha: $(TOP_DIR)/route.odb
$(TOP_DIR)/gds.sha: $(TOP_DIR)/final.def $(TILE_DIR)/final.gds
$(TOP_DIR)/final_picture.sha: $(TOP_DIR)/final.def

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.def &: $(TOP_DIR)/floorplan.sha | $(LAYOUT_LIBS)
	$(call layout_stage,$(TOP_DIR),flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log,$(TOP_ENV))

$(TOP_DIR)/pdn.odb $(TOP_DIR)/pdn.def &: $(TOP_DIR)/pdn.sha
	$(call layout_stage,$(TOP_DIR),flow/top/pdn.tcl,$(TOP_DIR)/pdn.log,$(TOP_ENV))

$(TOP_DIR)/placed.odb $(TOP_PLACED_DEF) $(TOP_PLACED_NETLIST) $(TOP_DIR)/spare_sites.txt &: $(TOP_DIR)/placed.sha
	$(call layout_stage,$(TOP_DIR),flow/top/place.tcl,$(TOP_DIR)/place.log,$(TOP_ENV))

$(TOP_PICTURE): $(TOP_DIR)/picture.sha
	QT_QPA_PLATFORM=offscreen KIT_LEFS='$(KIT_LEFS)' TILE_LEF=$(TILE_LEF) DEF=$(TOP_PLACED_DEF) \
	  PICTURE=$(TOP_DIR)/placed_full.png $(OPENROAD) -exit -no_splash flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/picture.log; exit 1; }
	$(IMAGE_SCALE) $(TOP_DIR)/placed_full.png -resize 50% $@

$(TOP_DIR)/scan.odb $(TOP_DIR)/scan.def $(TOP_DIR)/scan_chains.txt &: $(TOP_DIR)/scan.sha
	$(call layout_stage,$(TOP_DIR),flow/top/scan.tcl,$(TOP_DIR)/scan.log,$(TOP_ENV))

$(TOP_DIR)/cts.odb $(TOP_DIR)/cts.def &: $(TOP_DIR)/cts.sha
	$(call layout_stage,$(TOP_DIR),flow/top/cts.tcl,$(TOP_DIR)/cts.log,$(TOP_ENV))

$(TOP_DIR)/grt.odb $(TOP_DIR)/grt.def &: $(TOP_DIR)/grt.sha
	$(call layout_stage,$(TOP_DIR),flow/top/grt.tcl,$(TOP_DIR)/grt.log,$(TOP_ENV))

$(TOP_DIR)/route.odb $(TOP_DIR)/route.def &: $(TOP_DIR)/route.sha
	$(call layout_stage,$(TOP_DIR),flow/top/route.tcl,$(TOP_DIR)/route.log,$(TOP_ENV))

$(TOP_FINAL) $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final_physical.v &: $(TOP_DIR)/final.sha
	$(call layout_stage,$(TOP_DIR),flow/top/final.tcl,$(TOP_DIR)/final.log,$(TOP_ENV))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sha
	$(call layout_gds,mlse_top,$(TOP_DIR)/final.def,$(KIT_LEFS) $(TILE_LEF),$(TILE_DIR)/final.gds,$@,$(TOP_DIR)/gds.log)

$(TOP_DIR)/final.png: $(TOP_DIR)/final_picture.sha
	$(call layout_picture,$(TOP_DIR)/final.def,$(TILE_LEF),$@,$(TOP_DIR)/final_picture.log)

floorplan-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/placed.odb $(TOP_PICTURE)
scan-top: $(TOP_DIR)/scan.odb
cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
final-top: $(TOP_FINAL) $(TOP_DIR)/final.gds $(TOP_DIR)/final.png

# Top views for the chip, one session for each corner as for the tile
TOP_VIEWS := $(TOP_DIR)/mlse_top.lef $(foreach corner,SS TT FF,$(TOP_DIR)/mlse_top_$(corner).lib)
$(eval $(call stamp_rule,$(TOP_DIR)/views.sha,$(TOP_FINAL) $(TOP_SDC) $(TILE_VIEWS) flow/top/views.tcl \
  flow/setup.tcl,$(PNR_RUN)))

$(TOP_DIR)/views.sha: $(TOP_FINAL)

$(TOP_VIEWS) &: $(TOP_DIR)/views.sha
	$(call layout_stage,$(TOP_DIR),flow/top/views.tcl,$(TOP_DIR)/views_SS.log,$(TOP_ENV) CORNER=SS)
	$(call layout_stage,$(TOP_DIR),flow/top/views.tcl,$(TOP_DIR)/views_TT.log,$(TOP_ENV) CORNER=TT)
	$(call layout_stage,$(TOP_DIR),flow/top/views.tcl,$(TOP_DIR)/views_FF.log,$(TOP_ENV) CORNER=FF)

views-top: $(TOP_VIEWS)

# The top's shift views read the tile's.
TOP_SHIFT_VIEWS := $(foreach corner,SS TT FF,$(TOP_DIR)/mlse_top_shift_$(corner).lib)
$(eval $(call stamp_rule,$(TOP_DIR)/views_shift.sha,$(TOP_FINAL) $(TOP_SDC) $(TILE_SHIFT_VIEWS) flow/top/views.tcl \
  constraints/scan_enable.tcl flow/setup.tcl,$(PNR_RUN)))
$(TOP_DIR)/views_shift.sha: $(TOP_FINAL) $(TILE_SHIFT_VIEWS)

$(TOP_SHIFT_VIEWS) &: $(TOP_DIR)/views_shift.sha
	$(foreach corner,SS TT FF,$(call layout_stage,$(TOP_DIR),flow/top/views.tcl,$(TOP_DIR)/views_shift_$(corner).log,\
	  $(TOP_ENV) SIGNOFF_MODE=shift CORNER=$(corner))$(newline))

views-top-shift: $(TOP_SHIFT_VIEWS)

layout-top: final-top
layout: layout-tile layout-top

# Floorplan and scan check of both placed levels
# $(call check_floorplan,LEVEL,DEF,LEFS,EXTRA_ENV)
define check_floorplan
CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS='$(3)' $(4) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl
endef

# make signoff checks both routed levels, and continuous integration the placed tile by name.
LAYOUT_CHECKS := check-final

check-floorplan: check-floorplan-tile check-floorplan-top

check-floorplan-tile: $(TILE_PLACED_DEF)
	$(call check_floorplan,tile,$(TILE_PLACED_DEF),$(KIT_LEFS))

check-floorplan-top: $(TOP_PLACED_DEF) $(TILE_LEF)
	$(call check_floorplan,top,$(TOP_PLACED_DEF),$(KIT_LEFS) $(TILE_LEF))

# The same check of both routed levels, with the stitched chains and the routing layers
check-final: check-final-tile check-final-top

check-final-tile: $(TILE_DIR)/final.def
	$(call check_floorplan,tile,$(TILE_DIR)/final.def,$(KIT_LEFS))

check-final-top: $(TOP_DIR)/final.def $(TILE_LEF)
	$(call check_floorplan,top,$(TOP_DIR)/final.def,$(KIT_LEFS) $(TILE_LEF))

# A flop without scan fails unless it is a spare whose data and clock hang on its own cluster's
# low tie, so a plain flop added to the design and a spare flop clocked from another cluster's tie
# must each fail for that reason.
FLOOR_FLOP_FAULTS := plain_flop:'fault_plain_flop (DFFHQNx1_ASAP7_75t_L) is no scan flop' \
  spare_clock:'spare_1_flop0 is a flop without scan whose CLK is on spare_2_lo'

# $(call floorplan_flop_faults,LEVEL,DEF,LEFS)
define floorplan_flop_faults
@mkdir -p $(CHECK_DIR)/floorplan_selftest
@for case in $(FLOOR_FLOP_FAULTS); do \
  fault=$${case%%:*}; message=$${case#*:}; log=$(CHECK_DIR)/floorplan_selftest/$(1)_$$fault.log; \
  status=0; $(call check_floorplan,$(1),$(2),$(3),CHECK_FAULT=$$fault) > $$log 2>&1 || status=$$?; \
  grep -E '^(MISS|check_floorplan: $(1) )' $$log; \
  if [ $$status -ne 1 ]; then echo "check_floorplan gave $$status on the $(1) with the fault $$fault"; exit 1; fi; \
  grep -qF "$$message" $$log || { echo "check_floorplan failed on $$fault without '$$message'"; exit 1; }; \
done
endef

# On the routed top the check must also find a chain with flops of two clocks and one that ends
# on a synchronizer's first stage.
check-final-selftest: $(TOP_DIR)/final.def $(TILE_LEF)
	for fault in chain_clock chain_end; do \
	  status=0; $(call check_floorplan,top,$(TOP_DIR)/final.def,$(KIT_LEFS) $(TILE_LEF),CHECK_FAULT=$$fault) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check_floorplan gave $$status on the routed top with the fault $$fault"; exit 1; fi; \
	done
	$(call floorplan_flop_faults,top,$(TOP_DIR)/final.def,$(KIT_LEFS) $(TILE_LEF))
	@echo "check_floorplan found every fault of the routed top"

# The check must find a miss (exit 1) in each of these faults, made in a copy of the placed design
# in memory.
check-floorplan-selftest: $(TILE_PLACED_DEF) $(TOP_PLACED_DEF) $(TILE_LEF)
	for fault in pin_side pin_layer taps scan_enable; do \
	  status=0; $(call check_floorplan,tile,$(TILE_PLACED_DEF),$(KIT_LEFS),CHECK_FAULT=$$fault) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check_floorplan gave $$status on the tile with the fault $$fault"; exit 1; fi; \
	done
	$(call floorplan_flop_faults,tile,$(TILE_PLACED_DEF),$(KIT_LEFS))
	for fault in pin_side pt_column orientation channel; do \
	  status=0; $(call check_floorplan,top,$(TOP_PLACED_DEF),$(KIT_LEFS) $(TILE_LEF),CHECK_FAULT=$$fault) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check_floorplan gave $$status on the top with the fault $$fault"; exit 1; fi; \
	done
	@echo "check_floorplan found every fault"
