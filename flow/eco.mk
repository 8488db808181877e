# Metal-only changes of both levels, each routed into its released layout
# The change list eco/LEVEL.eco is applied to a copy of build/LEVEL/final.odb, and every output of
# the level (GDS, netlists, parasitics, views, database and DEF) is written again into
# build/LEVEL_eco. Stamps work as in flow/layout.mk.
#
# The released layout is taken as it stands in build/ and never rebuilt here: a metal-only change
# must start from exactly the database that was released, and no stage before it may run again.
# Neither make release nor make signoff runs these rules. make eco-rehearsal builds the rehearsal
# from the committed change lists and scripts.

# The router's result depends on the thread count, so it is pinned here. ECO_CPUS may move the
# session to other cores, which changes nothing in the result.
ECO_THREADS := 4
ECO_CPUS ?= 0-$(shell echo $$(($(ECO_THREADS) - 1)))
ECO_RUN = taskset -c $(ECO_CPUS) $(PNR) -exit -no_splash -threads $(ECO_THREADS)
ECO_SETTINGS := $(PNR) $(ECO_THREADS) $(KIT_LEFS) $(LAYOUT_LIBS)
ECO_COMMON := flow/eco_common.tcl $(STAGE_COMMON)

.PHONY: eco-tile eco-top eco-rehearsal

# $(call eco_session,STAGE_DIR,SCRIPT,LOG,EXTRA_ENV)
define eco_session
@echo "$(2) $(4) > $(3)"
@$(LAYOUT_ENV) STAGE_DIR=$(1) $(4) $(ECO_RUN) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
@grep -E '^(eco |final (timing|router check|cells|utilization|hold buffers|clock)|views clock|clock (balance|pairs))' $(3) || true
endef

# Tile
TILE_ECO_DIR := $(BUILD)/mlse_tile_eco
TILE_ECO_FILE := eco/mlse_tile.eco
TILE_RELEASED := $(TILE_DIR)/final.odb $(TILE_DIR)/final_SS.spef $(TILE_DIR)/final_FF.spef
TILE_ECO_FINAL := $(TILE_ECO_DIR)/final.odb $(foreach corner,SS TT FF,$(TILE_ECO_DIR)/final_$(corner).spef)
TILE_ECO_VIEWS := $(TILE_ECO_DIR)/mlse_tile.lef $(foreach corner,SS TT FF,$(TILE_ECO_DIR)/mlse_tile_$(corner).lib)
TILE_ECO_ENV := SDC=$(TILE_SDC) ECO_START_DIR=$(TILE_DIR) ECO_FILE=$(TILE_ECO_FILE)

$(eval $(call stamp_rule,$(TILE_ECO_DIR)/eco.sha,$(TILE_RELEASED) $(TILE_ECO_FILE) $(TILE_SDC) flow/tile_eco/eco.tcl \
  $(ECO_COMMON),$(ECO_SETTINGS)))
$(eval $(call stamp_rule,$(TILE_ECO_DIR)/gds.sha,$(TILE_ECO_DIR)/final.def $(KIT_LEFS) $(KIT_GDS) $(KLAYOUT_TECH) \
  flow/gds.py,$(KLAYOUT)))
$(eval $(call stamp_rule,$(TILE_ECO_DIR)/views.sha,$(TILE_ECO_FINAL) $(TILE_SDC) flow/tile/views.tcl \
  $(LAYOUT_COMMON),$(ECO_SETTINGS)))
$(TILE_ECO_DIR)/gds.sha: $(TILE_ECO_DIR)/final.def
$(TILE_ECO_DIR)/views.sha: $(TILE_ECO_FINAL)

$(TILE_ECO_FINAL) $(TILE_ECO_DIR)/final.def $(TILE_ECO_DIR)/final.v $(TILE_ECO_DIR)/final_physical.v &: \
  $(TILE_ECO_DIR)/eco.sha
	$(call eco_session,$(TILE_ECO_DIR),flow/tile_eco/eco.tcl,$(TILE_ECO_DIR)/eco.log,$(TILE_ECO_ENV))

$(TILE_ECO_DIR)/final.gds: $(TILE_ECO_DIR)/gds.sha
	$(call layout_gds,mlse_tile,$(TILE_ECO_DIR)/final.def,$(KIT_LEFS),,$@,$(TILE_ECO_DIR)/gds.log)

# One session for each corner, as for the released views
$(TILE_ECO_VIEWS) &: $(TILE_ECO_DIR)/views.sha
	$(call eco_session,$(TILE_ECO_DIR),flow/tile/views.tcl,$(TILE_ECO_DIR)/views_SS.log,$(TILE_ECO_ENV) CORNER=SS)
	$(call eco_session,$(TILE_ECO_DIR),flow/tile/views.tcl,$(TILE_ECO_DIR)/views_TT.log,$(TILE_ECO_ENV) CORNER=TT)
	$(call eco_session,$(TILE_ECO_DIR),flow/tile/views.tcl,$(TILE_ECO_DIR)/views_FF.log,$(TILE_ECO_ENV) CORNER=FF)

eco-tile: $(TILE_ECO_FINAL) $(TILE_ECO_DIR)/final.gds $(TILE_ECO_VIEWS)

# Top
# The tiles keep their released views, GDS and abstract. A change at both levels sets
# ECO_TILE_DIR=$(TILE_ECO_DIR), and signs off with -D tile=mlse_tile_eco.
ECO_TILE_DIR ?= $(TILE_DIR)
TOP_ECO_DIR := $(BUILD)/mlse_top_eco
TOP_ECO_FILE := eco/mlse_top.eco
TOP_RELEASED := $(TOP_DIR)/final.odb $(TOP_DIR)/final_SS.spef $(TOP_DIR)/final_FF.spef
ECO_TILE_VIEWS := $(ECO_TILE_DIR)/mlse_tile.lef $(foreach corner,SS TT FF,$(ECO_TILE_DIR)/mlse_tile_$(corner).lib)
TOP_ECO_FINAL := $(TOP_ECO_DIR)/final.odb $(foreach corner,SS TT FF,$(TOP_ECO_DIR)/final_$(corner).spef)
TOP_ECO_VIEWS := $(TOP_ECO_DIR)/mlse_top.lef $(foreach corner,SS TT FF,$(TOP_ECO_DIR)/mlse_top_$(corner).lib)
TOP_ECO_ENV := SDC=$(TOP_SDC) TILE_VIEW_DIR=$(ECO_TILE_DIR) ECO_START_DIR=$(TOP_DIR) ECO_FILE=$(TOP_ECO_FILE)

$(eval $(call stamp_rule,$(TOP_ECO_DIR)/eco.sha,$(TOP_RELEASED) $(ECO_TILE_VIEWS) $(TOP_ECO_FILE) $(TOP_SDC) \
  flow/top_eco/eco.tcl $(ECO_COMMON),$(ECO_SETTINGS)))
$(eval $(call stamp_rule,$(TOP_ECO_DIR)/gds.sha,$(TOP_ECO_DIR)/final.def $(ECO_TILE_DIR)/mlse_tile.lef \
  $(ECO_TILE_DIR)/final.gds $(KIT_LEFS) $(KIT_GDS) $(KLAYOUT_TECH) flow/gds.py,$(KLAYOUT)))
$(eval $(call stamp_rule,$(TOP_ECO_DIR)/views.sha,$(TOP_ECO_FINAL) $(ECO_TILE_VIEWS) $(TOP_SDC) flow/top/views.tcl \
  flow/setup.tcl,$(ECO_SETTINGS)))
$(TOP_ECO_DIR)/gds.sha: $(TOP_ECO_DIR)/final.def
$(TOP_ECO_DIR)/views.sha: $(TOP_ECO_FINAL)
ifeq ($(ECO_TILE_DIR),$(TILE_ECO_DIR))
$(TOP_ECO_DIR)/eco.sha $(TOP_ECO_DIR)/views.sha: $(TILE_ECO_VIEWS)
$(TOP_ECO_DIR)/gds.sha: $(TILE_ECO_DIR)/final.gds
endif

$(TOP_ECO_FINAL) $(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.v $(TOP_ECO_DIR)/final_physical.v &: \
  $(TOP_ECO_DIR)/eco.sha
	$(call eco_session,$(TOP_ECO_DIR),flow/top_eco/eco.tcl,$(TOP_ECO_DIR)/eco.log,$(TOP_ECO_ENV))

TOP_ECO_LEFS := $(KIT_LEFS) $(ECO_TILE_DIR)/mlse_tile.lef

$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/gds.sha
	$(call layout_gds,mlse_top,$(TOP_ECO_DIR)/final.def,$(TOP_ECO_LEFS),$(ECO_TILE_DIR)/final.gds,$@,$(TOP_ECO_DIR)/gds.log)

$(TOP_ECO_VIEWS) &: $(TOP_ECO_DIR)/views.sha
	$(call eco_session,$(TOP_ECO_DIR),flow/top/views.tcl,$(TOP_ECO_DIR)/views_SS.log,$(TOP_ECO_ENV) CORNER=SS)
	$(call eco_session,$(TOP_ECO_DIR),flow/top/views.tcl,$(TOP_ECO_DIR)/views_TT.log,$(TOP_ECO_ENV) CORNER=TT)
	$(call eco_session,$(TOP_ECO_DIR),flow/top/views.tcl,$(TOP_ECO_DIR)/views_FF.log,$(TOP_ECO_ENV) CORNER=FF)

eco-top: $(TOP_ECO_FINAL) $(TOP_ECO_DIR)/final.gds $(TOP_ECO_VIEWS)

# Rehearsal: both levels from the committed change lists
eco-rehearsal: eco-tile eco-top
