# Reset simulation from unknown, and cell mix

CHECK_DIR := $(BUILD)/checks

# simulator option for netlist runs
SIM_NETLIST_OPTIONS ?= -nospecify

.PHONY: reset-x reset-x-netlist cell-mix-tile cell-mix-top

# Four-state reset runs
RESET_X_TOP := mlse_reset_x_tb
RESET_X_LIST := tb/mlse_reset_x_tb.f
RESET_X_RUNS := top tile
RESET_X_SECONDS ?= 900
RESET_X_RTL_FILES := $(shell grep -v -e '^\s*$$' -e '^\s*//' $(RESET_X_LIST))
RESET_X_PACKAGES := $(filter %_pkg.sv,$(RESET_X_RTL_FILES))
RESET_X_BENCH_FILES := $(filter-out rtl/%,$(RESET_X_RTL_FILES))

# A run passes only when the simulator exits 0 and the bench's last line is BENCH PASS.
# $(call reset_x,NAME,FILES)
define reset_x
mkdir -p $(CHECK_DIR)/reset_x_$(1)
failed=0; \
for run in $(RESET_X_RUNS); do \
  log=$(CHECK_DIR)/reset_x_$(1)/$$run.log; \
  status=0; \
  timeout $(RESET_X_SECONDS) $(call simulate,$(RESET_X_TOP),$(2),+run=$$run,$$log) || status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
    echo "reset-x $(1) $$run: pass"; \
  else \
    echo "reset-x $(1) $$run: FAIL (exit $$status, $$log)"; \
    { grep -m 4 '^ERROR' $$log; grep -E '^(SUMMARY|BENCH)' $$log; } || tail -n 8 $$log; \
    failed=1; \
  fi; \
done; \
exit $$failed
endef

reset-x: $(RESET_X_RTL_FILES)
	$(call reset_x,rtl,$(RESET_X_RTL_FILES))

# Netlists with the kit's cell models
# The kit has behavioural models of its RVT cells only, so each Vt used here gets a renamed copy
# in build/. The LVT clock gate is left out of that copy because tb/models has our own model of it.
RESET_X_TILE_NETLIST ?= $(BUILD)/mlse_tile/synth.v
RESET_X_TOP_NETLIST ?= $(BUILD)/mlse_top/synth.v
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS := $(foreach vt,L SL,$(patsubst $(KIT_CELL_DIR)/%,$(CHECK_DIR)/cells/$(vt)/%,$(KIT_CELL_MODELS)))
RESET_X_NETLIST_FILES = $(SIM_NETLIST_OPTIONS) $(RESET_X_PACKAGES) $(CELL_MODELS) \
  $(RESET_X_TILE_NETLIST) $(RESET_X_TOP_NETLIST) $(RESET_X_BENCH_FILES)

$(CHECK_DIR)/cells/L/%.v: $(KIT_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^module ICGx2_ASAP7_75t_L /,/^endmodule/d' $< > $@.part
	mv $@.part $@

$(CHECK_DIR)/cells/SL/%.v: $(KIT_CELL_DIR)/%.v
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@.part
	mv $@.part $@

reset-x-netlist: $(CELL_MODELS) $(RESET_X_TILE_NETLIST) $(RESET_X_TOP_NETLIST) $(RESET_X_BENCH_FILES)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(KIT_CELL_DIR)"; exit 1; }
	$(call reset_x,netlist,$(RESET_X_NETLIST_FILES))

# Cell mix
CELL_MIX := python3 scripts/check_cell_mix.py
CELL_MIX_LEF_DIR ?= $(PLATFORM_DIR)/lef
CELL_MIX_HOLD_PATTERN ?= hold*
HOLD_AREA_MAX_PERCENT ?= 8
CELL_MIX_TILE ?= $(BUILD)/mlse_tile/final.def
CELL_MIX_TOP ?= $(BUILD)/mlse_top/final.def
CELL_MIX_OPTIONS = --lef-dir $(CELL_MIX_LEF_DIR) --hold-pattern '$(CELL_MIX_HOLD_PATTERN)' \
  --slvt-max $(SYNTH_SLVT_MAX_PERCENT)

# Hold cells stay under 8% of the cell area at both levels. The specification bounds the tile's;
# the top holds the same bar (design review, row H4), and every cell added for hold at the top
# carries the hold repair's name (make hold-reading lists the others by name).
cell-mix-tile: $(CELL_MIX_TILE)
	@mkdir -p $(CHECK_DIR)
	$(CELL_MIX) $(CELL_MIX_OPTIONS) --hold-max $(HOLD_AREA_MAX_PERCENT) $(CELL_MIX_TILE) \
	  | tee $(CHECK_DIR)/cell_mix_tile.txt

cell-mix-top: $(CELL_MIX_TOP)
	@mkdir -p $(CHECK_DIR)
	$(CELL_MIX) $(CELL_MIX_OPTIONS) --hold-max $(HOLD_AREA_MAX_PERCENT) --block mlse_tile $(CELL_MIX_TOP) \
	  | tee $(CHECK_DIR)/cell_mix_top.txt

# Spares stand apart from the hold share, so a hold buffer renamed as a spare of no cluster mix
# must fail rather than leave the share.
.PHONY: cell-mix-selftest
cell-mix-selftest: $(CELL_MIX_TILE)
	@mkdir -p $(CHECK_DIR)/cell_mix_selftest
	sed -E 's/^(\s+- )hold([0-9]+) /\1spare_900_hold\2 /' $(CELL_MIX_TILE) > $(CHECK_DIR)/cell_mix_selftest/hidden_hold.def
	! cmp -s $(CELL_MIX_TILE) $(CHECK_DIR)/cell_mix_selftest/hidden_hold.def
	@status=0; $(CELL_MIX) $(CELL_MIX_OPTIONS) --hold-max $(HOLD_AREA_MAX_PERCENT) \
	  $(CHECK_DIR)/cell_mix_selftest/hidden_hold.def > $(CHECK_DIR)/cell_mix_selftest/hidden_hold.txt || status=$$?; \
	grep -E '^(error|CELL MIX)' $(CHECK_DIR)/cell_mix_selftest/hidden_hold.txt; \
	if [ $$status -ne 1 ]; then echo "the cell mix gave $$status on hold buffers named as spares"; exit 1; fi; \
	grep -qF 'are named as spares and are no cell of the spare mix' $(CHECK_DIR)/cell_mix_selftest/hidden_hold.txt \
	  || { echo "the cell mix failed without naming the false spares"; exit 1; }
	@echo "the cell mix found the hold buffers named as spares"

# Spare cell clusters
# Every cell of the tile must lie within 25 um of a complete cluster, and every top cell outside
# the tiles within 40 um, so that a metal-only change finds a spare gate close by. Each cluster
# stays within 2 um of its planned site, and the spares are at least 1% of the placed cells.
SPARE_REACH := python3 scripts/spare_reach.py
SPARE_REACH_TILE_UM := 25
SPARE_REACH_TOP_UM := 40
SPARE_SITE_UM := 2
SPARE_SHARE_MIN_PERCENT := 1
SPARE_STAGES := placed scan final
SPARE_DIR = $(CHECK_DIR)/spare_reach
SPARE_TILE = --level tile --sites $(TILE_DIR)/spare_sites.txt --reach $(SPARE_REACH_TILE_UM) \
  $(foreach lef,$(KIT_LEFS),--lef $(lef))
SPARE_TOP = --level top --sites $(TOP_DIR)/spare_sites.txt --reach $(SPARE_REACH_TOP_UM) \
  $(foreach lef,$(KIT_LEFS) $(TILE_LEF),--lef $(lef))
SPARE_OPTIONS = --site-tolerance $(SPARE_SITE_UM) --share-min $(SPARE_SHARE_MIN_PERCENT)

.PHONY: spare-reach spare-reach-tile-placed spare-reach-selftest

# A failed DEF is noted and the others still run, so every report is printed.
# $(call spare_reach,NAME,DEF,LEVEL_OPTIONS)
define spare_reach
@echo "spare reach $(1) > $(SPARE_DIR)/$(1).txt"
@$(SPARE_REACH) check --def $(2) $(3) $(SPARE_OPTIONS) > $(SPARE_DIR)/$(1).txt || echo $(1) >> $(SPARE_DIR)/failed
@grep -vE '^  [A-Z]' $(SPARE_DIR)/$(1).txt
endef

spare-reach: $(foreach stage,$(SPARE_STAGES),$(TILE_DIR)/$(stage).def $(TOP_DIR)/$(stage).def) \
  $(TILE_DIR)/spare_sites.txt $(TOP_DIR)/spare_sites.txt $(TILE_LEF)
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_DIR)/failed
	$(foreach stage,$(SPARE_STAGES),$(call spare_reach,tile_$(stage),$(TILE_DIR)/$(stage).def,$(SPARE_TILE))$(newline))
	$(foreach stage,$(SPARE_STAGES),$(call spare_reach,top_$(stage),$(TOP_DIR)/$(stage).def,$(SPARE_TOP))$(newline))
	@if [ -e $(SPARE_DIR)/failed ]; then echo "spare reach: FAIL on $$(paste -sd, $(SPARE_DIR)/failed)"; exit 1; fi
	@echo "spare reach: pass on every DEF"

spare-reach-tile-placed: $(TILE_PLACED_DEF) $(TILE_DIR)/spare_sites.txt
	@mkdir -p $(SPARE_DIR)
	$(SPARE_REACH) check --def $(TILE_PLACED_DEF) $(SPARE_TILE) $(SPARE_OPTIONS) | tee $(SPARE_DIR)/tile_placed.txt

# Each copy of the placed tile must fail for its own reason: cluster 5 without its XOR gate, the
# same cluster moved 5 um east, and one of its NAND gate's inputs on cluster 6's high tie.
SPARE_FAULTS := removed:'cluster 5 is incomplete: no spare_5_xor2' \
  moved:'from its planned site' \
  retied:'spare_5_nand2/A is on spare_6_hi, not on a tie net of its own cluster'

spare-reach-selftest: $(TILE_PLACED_DEF) $(TILE_DIR)/spare_sites.txt
	@mkdir -p $(SPARE_DIR)/selftest
	$(SPARE_REACH) check --def $(TILE_PLACED_DEF) $(SPARE_TILE) $(SPARE_OPTIONS) > $(SPARE_DIR)/selftest/good.txt \
	  || { cat $(SPARE_DIR)/selftest/good.txt; echo "spare reach selftest: the placed tile itself fails"; exit 1; }
	@for case in $(SPARE_FAULTS); do \
	  fault=$${case%%:*}; message=$${case#*:}; \
	  $(SPARE_REACH) break --def $(TILE_PLACED_DEF) --fault $$fault --out $(SPARE_DIR)/selftest/$$fault.def; \
	  status=0; $(SPARE_REACH) check --def $(SPARE_DIR)/selftest/$$fault.def $(SPARE_TILE) $(SPARE_OPTIONS) \
	    > $(SPARE_DIR)/selftest/$$fault.txt || status=$$?; \
	  grep -E '^(error|SPARE)' $(SPARE_DIR)/selftest/$$fault.txt; \
	  if [ $$status -ne 1 ]; then echo "spare reach gave $$status with the fault $$fault"; exit 1; fi; \
	  grep -qF "$$message" $(SPARE_DIR)/selftest/$$fault.txt \
	    || { echo "spare reach failed on $$fault without '$$message'"; exit 1; }; \
	done
	@echo "spare reach found every fault"

# Checks on the final layouts of both levels
LEVEL_CHECK_DIR ?= $(CHECK_DIR)
TILE_FINAL_NETLIST := $(TILE_DIR)/final.v
TOP_FINAL_NETLIST := $(TOP_DIR)/final.v
TILE_CHAINS := $(TILE_DIR)/scan_chains.txt
TOP_CHAINS := $(TOP_DIR)/scan_chains.txt
TILE_FINAL_SPEF = $(TILE_DIR)/final_$(1).spef
TOP_FINAL_SPEF = $(TOP_DIR)/final_$(1).spef
FINAL_SPEFS = $(foreach corner,SS TT FF,$(call TILE_FINAL_SPEF,$(corner)) $(call TOP_FINAL_SPEF,$(corner)))

.PHONY: scan-shift-tile scan-shift-top scan-shift-selftest flat-timing flat-timing-selftest clock-levels \
  clock-levels-selftest

# Scan shift simulation
# A run passes only when the simulator exits 0 and the bench's last line is BENCH PASS. Each
# chain's length, inversions and result are in chains.txt beside the log.
SCAN_SHIFT := python3 scripts/scan_shift.py
SCAN_SHIFT_SECONDS ?= 1800
SCAN_SHIFT_MODELS = $(SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(wildcard tb/models/*.sv)
SCAN_SHIFT_TILE = --level mlse_tile --chains $(TILE_CHAINS)
SCAN_SHIFT_TOP = --level mlse_top --chains $(TOP_CHAINS) --tile-netlist $(TILE_FINAL_NETLIST) \
  --tile-chains $(TILE_CHAINS)

# $(call scan_shift,NAME,NETLIST,BENCH_OPTIONS,OTHER_NETLISTS,EXPECTED)
define scan_shift
@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(KIT_CELL_DIR)"; exit 1; }
@mkdir -p $(LEVEL_CHECK_DIR)/scan_shift_$(1)
$(SCAN_SHIFT) bench $(3) --netlist $(2) --out $(LEVEL_CHECK_DIR)/scan_shift_$(1)/scan_shift_tb.sv
@dir=$(LEVEL_CHECK_DIR)/scan_shift_$(1); status=0; \
timeout $(SCAN_SHIFT_SECONDS) $(call simulate,scan_shift_tb,$(SCAN_SHIFT_MODELS) $(4) $(2) \
  $$dir/scan_shift_tb.sv,,$$dir/sim.log) || status=$$?; \
grep '^CHAIN' $$dir/sim.log > $$dir/chains.txt || true; \
if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$dir/sim.log)" = "BENCH PASS" ]; then result=pass; else result=fail; fi; \
cat $$dir/chains.txt; \
grep -E '^(SUMMARY|BENCH)' $$dir/sim.log || tail -n 8 $$dir/sim.log; \
echo "scan shift $(1): $$result (exit $$status, $$dir/sim.log)"; \
[ $$result = $(5) ] || { echo "scan shift $(1): expected $(5)"; exit 1; }
endef

scan-shift-tile: $(TILE_FINAL_NETLIST) $(TILE_CHAINS) $(CELL_MODELS)
	$(call scan_shift,tile,$(TILE_FINAL_NETLIST),$(SCAN_SHIFT_TILE),,pass)

# The top's netlist holds the tiles as black boxes, so the tile's netlist serves all sixteen.
scan-shift-top: $(TOP_FINAL_NETLIST) $(TOP_CHAINS) $(TILE_FINAL_NETLIST) $(TILE_CHAINS) $(CELL_MODELS)
	$(call scan_shift,top,$(TOP_FINAL_NETLIST),$(SCAN_SHIFT_TOP),$(TILE_FINAL_NETLIST),pass)

# A copy of each netlist with the scan inputs of two flops in different chains exchanged must fail.
scan-shift-selftest: $(TILE_FINAL_NETLIST) $(TILE_CHAINS) $(TOP_FINAL_NETLIST) $(TOP_CHAINS) $(CELL_MODELS)
	@mkdir -p $(LEVEL_CHECK_DIR)/scan_shift_broken
	$(SCAN_SHIFT) break --netlist $(TILE_FINAL_NETLIST) --chains $(TILE_CHAINS) \
	  --out $(LEVEL_CHECK_DIR)/scan_shift_broken/tile.v
	$(call scan_shift,broken_tile,$(LEVEL_CHECK_DIR)/scan_shift_broken/tile.v,$(SCAN_SHIFT_TILE),,fail)
	$(SCAN_SHIFT) break --netlist $(TOP_FINAL_NETLIST) --chains $(TOP_CHAINS) \
	  --out $(LEVEL_CHECK_DIR)/scan_shift_broken/top.v
	$(call scan_shift,broken_top,$(LEVEL_CHECK_DIR)/scan_shift_broken/top.v,$(SCAN_SHIFT_TOP),\
	  $(TILE_FINAL_NETLIST),fail)
	@echo "scan shift found both broken chains"

# Flat timing and clock skew across the levels
# One session for each corner and mode, from both final netlists and every tile's parasitics.
FLAT_INPUTS = $(TOP_FINAL_NETLIST) $(TILE_FINAL_NETLIST) $(FINAL_SPEFS) $(TOP_SDC)
FLAT_TIMING_DIR = $(LEVEL_CHECK_DIR)/flat_timing
CLOCK_LEVELS_DIR = $(LEVEL_CHECK_DIR)/clock_levels

# The sessions build nothing, so FLAT_RUN may name another thread count or timer.
FLAT_RUN ?= $(PNR_RUN)

# $(call flat_session,SCRIPT,CORNER,MODE,LOG,EXTRA_ENV,RUN)
define flat_session
FLAT_CORNER=$(2) FLAT_LIBERTY='$(call corner_libs,$(2))' FLAT_SDC=$(TOP_SDC) SIGNOFF_MODE=$(3) \
  FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_TILE_NETLIST=$(TILE_FINAL_NETLIST) \
  FLAT_TOP_SPEF=$(call TOP_FINAL_SPEF,$(2)) FLAT_TILE_SPEF=$(call TILE_FINAL_SPEF,$(2)) $(5) \
  $(or $(6),$(FLAT_RUN)) $(1) > $(4) 2>&1
endef

# A failed session is noted and the others still run, so every table is printed.
# $(call flat_timing_run,DIR,MODE,CORNER,CHECK,EXTRA_ENV,RUN)
define flat_timing_run
@echo "flat timing $(4) $(3) $(2) > $(1)/$(2)_$(3)_$(4).log"
@$(call flat_session,scripts/flat_timing.tcl,$(3),$(2),$(1)/$(2)_$(3)_$(4).log,\
  FLAT_CHECK=$(4) FLAT_REPORT=$(1)/$(2)_$(3)_$(4).rpt $(5),$(6)) || echo "$(2) $(3) $(4)" >> $(1)/failed
@log=$(1)/$(2)_$(3)_$(4).log; \
grep -E '^(clocked register pins|top clock gates|scan enable)' $$log || true; \
if grep -q '^flat timing $(4) $(3) $(2)$$' $$log; then sed -n '/^flat timing $(4) $(3) $(2)$$/,$$p' $$log | grep -v '^wrote '; \
else grep -E '^(missing|flat design|flat timing|\[ERROR|Error)' $$log || tail -n 12 $$log; fi
endef

flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_TIMING_DIR)/failed
	$(call flat_timing_run,$(FLAT_TIMING_DIR),func,SS,setup,)
	$(call flat_timing_run,$(FLAT_TIMING_DIR),func,FF,hold,)
	$(call flat_timing_run,$(FLAT_TIMING_DIR),shift,SS,setup,)
	$(call flat_timing_run,$(FLAT_TIMING_DIR),shift,FF,hold,)
	@if [ -e $(FLAT_TIMING_DIR)/failed ]; then echo "flat timing: FAIL in $$(paste -sd, $(FLAT_TIMING_DIR)/failed)"; exit 1; fi
	@echo "flat timing: pass in both modes"

# $(call clock_levels_run,DIR,CORNER,EXTRA_ENV)
define clock_levels_run
@echo "clock levels $(2) > $(1)/$(2).log"
@$(call flat_session,scripts/clock_levels.tcl,$(2),func,$(1)/$(2).log,$(3)) || echo "$(2)" >> $(1)/failed
@log=$(1)/$(2).log; \
if grep -q '^insertion delay' $$log; then sed -n '/^insertion delay/,$$p' $$log; \
else grep -E '^(missing|flat design|clock levels|\[ERROR|Error)' $$log || tail -n 12 $$log; fi
endef

clock-levels: $(FLAT_INPUTS)
	@mkdir -p $(CLOCK_LEVELS_DIR)
	@rm -f $(CLOCK_LEVELS_DIR)/failed
	$(foreach corner,SS TT FF,$(call clock_levels_run,$(CLOCK_LEVELS_DIR),$(corner),)$(newline))
	@if [ -e $(CLOCK_LEVELS_DIR)/failed ]; then echo "clock levels: FAIL at $$(paste -sd, $(CLOCK_LEVELS_DIR)/failed)"; exit 1; fi
	@echo "clock levels: pass at every corner"

# Each bad input must make a session fail that passes on the real one, for the reason named: the
# func period cut to 900 ps, a missing tile SPEF, a tile SPEF whose names belong to no net, shift
# with scan_en held at its port as the constraints hold it, and for the clocks the tile's clock
# nets at four times their resistance and capacitance.
SELFTEST_DIR = $(LEVEL_CHECK_DIR)/level_selftest

# The place-and-route tool's timer passes the rising edge through a clock gate held open, so the
# session that keeps scan_en held at the port runs in OpenSTA, which stops it there.
FLAT_SELFTEST_STA = $(STA) -no_init -no_splash -exit

# $(call expect_failure,DIR,RUN,LOG,MESSAGE)
define expect_failure
@grep -qsx '$(2)' $(1)/failed || { echo "$(2) passed on a bad input"; exit 1; }
@grep -qF '$(4)' $(3) || { echo "$(2) failed without '$(4)' in $(3)"; exit 1; }
@rm -f $(1)/failed
endef

flat-timing-selftest: $(FLAT_INPUTS)
	@mkdir -p $(SELFTEST_DIR)
	@rm -f $(SELFTEST_DIR)/failed
	sed 's/{func 1176 shift 10000}/{func 900 shift 10000}/' $(TOP_SDC) > $(SELFTEST_DIR)/short_period.sdc
	! cmp -s $(TOP_SDC) $(SELFTEST_DIR)/short_period.sdc
	sed 's/^\(\*[0-9][0-9]*\) /\1 other_/' $(call TILE_FINAL_SPEF,SS) > $(SELFTEST_DIR)/other_nets.spef
	$(call flat_timing_run,$(SELFTEST_DIR),func,SS,setup,FLAT_SDC=$(SELFTEST_DIR)/short_period.sdc)
	$(call expect_failure,$(SELFTEST_DIR),func SS setup,$(SELFTEST_DIR)/func_SS_setup.log,setup SS func: FAIL)
	$(call flat_timing_run,$(SELFTEST_DIR),shift,SS,setup,FLAT_TILE_SPEF=$(SELFTEST_DIR)/absent.spef)
	$(call expect_failure,$(SELFTEST_DIR),shift SS setup,$(SELFTEST_DIR)/shift_SS_setup.log,missing file)
	$(call flat_timing_run,$(SELFTEST_DIR),shift,SS,setup,FLAT_TILE_SPEF=$(SELFTEST_DIR)/other_nets.spef)
	$(call expect_failure,$(SELFTEST_DIR),shift SS setup,$(SELFTEST_DIR)/shift_SS_setup.log,annotated no driver)
	$(call flat_timing_run,$(SELFTEST_DIR),shift,FF,hold,FLAT_SCAN_ENABLE=port,$(FLAT_SELFTEST_STA))
	$(call expect_failure,$(SELFTEST_DIR),shift FF hold,$(SELFTEST_DIR)/shift_FF_hold.log,register pins and func)
	@echo "flat timing failed on every bad input"

clock-levels-selftest: $(FLAT_INPUTS)
	@mkdir -p $(SELFTEST_DIR)
	@rm -f $(SELFTEST_DIR)/failed
	python3 scripts/scale_spef.py --nets '^clknet_' --factor 4 $(call TILE_FINAL_SPEF,FF) $(SELFTEST_DIR)/slow_clock.spef
	$(call clock_levels_run,$(SELFTEST_DIR),FF,FLAT_TILE_SPEF=$(SELFTEST_DIR)/slow_clock.spef)
	$(call expect_failure,$(SELFTEST_DIR),FF,$(SELFTEST_DIR)/FF.log,clock levels FF: FAIL)
	@echo "clock levels failed on the bad input"

.PHONY: hold-reading hold-reading-selftest port-reference estimate-check clock-slew

# Reading of the top's hold cells
# On the routed top of READING_BUILD (this build by default; a release's layout, built from its
# commit, can be named instead), one session a corner: each hold cell's worst hold path, then one
# typical path of each group over 100 cells, clock-expanded with its launch legs. The report's
# total must equal the cell-mix check's count of the same DEF.
READING_BUILD ?= $(BUILD)
READING_NAME ?= this layout
# the top's hold margin in flow/stage_settings.tcl
READING_MARGIN ?= 8
READING_DIR ?= $(CHECK_DIR)/hold_reading
READING_TOP = $(READING_BUILD)/mlse_top
READING_TILE = $(READING_BUILD)/mlse_tile
READING_PY := python3 scripts/hold_reading.py
# A window buffer flop's D pin, whose launch legs are the write data, write_position[1] through
# write_odd, and write_position[7:2] and write_valid through slot_hit
READING_WRITE_END ?= u_window_buffer.g_chunk[31].g_half[0].half_q[14]$$_DFF_P_/D

# $(call reading_session,STEP,CORNER)
define reading_session
@echo "hold reading $(1) $(2) > $(READING_DIR)/$(1)_$(2).log"
@READING_STEP=$(1) READING_CORNER=$(2) READING_LIBERTY='$(call corner_libs,$(2))' \
  READING_TILE_LIBERTY=$(READING_TILE)/mlse_tile_$(2).lib READING_DB=$(READING_TOP)/final.odb \
  READING_SPEF=$(READING_TOP)/final_$(2).spef READING_SDC=$(TOP_SDC) SIGNOFF_MODE=func \
  READING_CELLS=$(READING_DIR)/cells.txt READING_PATHS=$(READING_DIR)/paths.txt \
  READING_OUT=$(READING_DIR)/$(1)_$(2).txt $(PNR_RUN) scripts/hold_reading.tcl > $(READING_DIR)/$(1)_$(2).log 2>&1 \
  || { tail -n 20 $(READING_DIR)/$(1)_$(2).log; exit 1; }
@grep -E '^port (reference|hold)' $(READING_DIR)/$(1)_$(2).log
endef

hold-reading:
	@mkdir -p $(READING_DIR)
	$(READING_PY) list --def $(READING_TOP)/final.def --pattern '$(CELL_MIX_HOLD_PATTERN)' --out $(READING_DIR)/cells.txt
	$(call reading_session,cells,SS)
	$(call reading_session,cells,FF)
	$(READING_PY) typical --def $(READING_TOP)/final.def --cells $(READING_DIR)/cells_SS.txt \
	  $(READING_DIR)/cells_FF.txt --also 'input stage to window buffer' \
	  --extra-end '$(READING_WRITE_END)' --out $(READING_DIR)/paths.txt
	$(call reading_session,paths,SS)
	$(call reading_session,paths,FF)
	$(READING_PY) report --def $(READING_TOP)/final.def --pattern '$(CELL_MIX_HOLD_PATTERN)' \
	  --cells $(READING_DIR)/cells_SS.txt $(READING_DIR)/cells_FF.txt \
	  --paths $(READING_DIR)/paths_SS.txt $(READING_DIR)/paths_FF.txt \
	  --stage-defs $(foreach stage,cts grt route final,$(READING_TOP)/$(stage).def) \
	  --synth-def $(READING_TOP)/floorplan.def $(foreach lef,$(KIT_LEFS),--lef $(lef)) --block mlse_tile \
	  --margin $(READING_MARGIN) --name '$(READING_NAME)' --out $(READING_DIR)/reading.rst
	@sed -n '1,/^Flow hold margin/p' $(READING_DIR)/reading.rst

# The hold cells that the routed top needs at neither corner, each read back at FF on the stage
# database that added it, and on the routed one with the output registers' clock buffers as they
# stood during the repairs. Run after hold-reading, on its files and READING_BUILD's databases.
STAGE_READING_DIR ?= $(READING_DIR)/stages
STAGE_READING_PY := python3 scripts/hold_stage_reading.py
# $(call stage_reading_session,STAGE,OUT,EXTRA_ENV)
define stage_reading_session
@echo "stage reading $(1) > $(STAGE_READING_DIR)/$(2).log"
@$(LAYOUT_ENV) STAGE_READING_STAGE=$(1) STAGE_READING_DIR=$(READING_TOP) TILE_VIEW_DIR=$(READING_TILE) SDC=$(TOP_SDC) \
  STAGE_READING_CELLS=$(STAGE_READING_DIR)/neither.txt STAGE_READING_OUT=$(STAGE_READING_DIR)/$(2).txt $(3) \
  $(PNR_RUN) scripts/hold_stage_reading.tcl > $(STAGE_READING_DIR)/$(2).log 2>&1 \
  || { tail -n 20 $(STAGE_READING_DIR)/$(2).log; exit 1; }
@grep '^stage reading' $(STAGE_READING_DIR)/$(2).log
endef

.PHONY: hold-stage-reading
hold-stage-reading:
	@mkdir -p $(STAGE_READING_DIR)
	$(STAGE_READING_PY) neither --cells $(READING_DIR)/cells_SS.txt $(READING_DIR)/cells_FF.txt \
	  --margin $(READING_MARGIN) --out $(STAGE_READING_DIR)/neither.txt
	$(foreach stage,cts grt route final,$(call stage_reading_session,$(stage),$(stage),)$(newline))
	$(call stage_reading_session,final,final_output_buffer,STAGE_READING_OUTPUT_BUFFER=1)
	$(STAGE_READING_PY) report --neither $(STAGE_READING_DIR)/neither.txt --def $(READING_TOP)/final.def \
	  --stage-defs $(foreach stage,cts grt route final,$(READING_TOP)/$(stage).def) \
	  --readings $(foreach stage,cts grt route final,$(STAGE_READING_DIR)/$(stage).txt) \
	  --output-buffer-reading $(STAGE_READING_DIR)/final_output_buffer.txt --margin $(READING_MARGIN) \
	  --out $(STAGE_READING_DIR)/report.rst

# The same reference and port slacks in flat timing, across the sixteen tiles
port-reference: $(FLAT_INPUTS)
	@mkdir -p $(READING_DIR)
	$(foreach corner,SS TT FF,$(call flat_session,scripts/port_reference.tcl,$(corner),func,$(READING_DIR)/flat_$(corner).log,) \
	  || { tail -n 12 $(READING_DIR)/flat_$(corner).log; exit 1; }$(newline))
	@grep -hE '^port (reference|hold)' $(foreach corner,SS TT FF,$(READING_DIR)/flat_$(corner).log)

# Estimates against extraction on the routed top of READING_BUILD, one session for each corner,
# estimate and pricing
ESTIMATE_DIR ?= $(READING_DIR)/estimates
# $(call estimate_session,CORNER,ESTIMATE,PRICING)
define estimate_session
@ESTIMATE_CORNER=$(1) ESTIMATE=$(2) ESTIMATE_PRICING=$(3) ESTIMATE_DB=$(READING_TOP)/final.odb \
  ESTIMATE_SPEF=$(READING_TOP)/final_$(1).spef ESTIMATE_TILE_LIBERTY=$(READING_TILE)/mlse_tile_$(1).lib \
  ESTIMATE_OUT=$(ESTIMATE_DIR)/$(1)_$(2)_$(3).txt SDC=$(TOP_SDC) SIGNOFF_MODE=func $(LAYOUT_ENV) \
  $(PNR_RUN) scripts/estimate_check.tcl > $(ESTIMATE_DIR)/$(1)_$(2)_$(3).log 2>&1 \
  || { tail -n 20 $(ESTIMATE_DIR)/$(1)_$(2)_$(3).log; exit 1; }
endef

estimate-check:
	@mkdir -p $(ESTIMATE_DIR)
	$(foreach corner,SS FF,$(call estimate_session,$(corner),spef,rules)$(newline)$(foreach estimate,placement grt,\
	  $(foreach pricing,layers rules,$(call estimate_session,$(corner),$(estimate),$(pricing))$(newline))))
	$(foreach corner,SS FF,python3 scripts/estimate_check.py $(ESTIMATE_DIR)/$(corner)_spef_rules.txt \
	  $(foreach estimate,placement grt,$(foreach pricing,layers rules,$(ESTIMATE_DIR)/$(corner)_$(estimate)_$(pricing).txt)) \
	  | tee $(ESTIMATE_DIR)/$(corner).txt$(newline))

# Clock slew at the top's register clock pins at SS, TT and FF on the routed top of READING_BUILD
clock-slew:
	@mkdir -p $(READING_DIR)
	$(foreach corner,SS TT FF,@READING_CORNER=$(corner) READING_LIBERTY='$(call corner_libs,$(corner))' \
	  READING_TILE_LIBERTY=$(READING_TILE)/mlse_tile_$(corner).lib READING_DB=$(READING_TOP)/final.odb \
	  READING_SPEF=$(READING_TOP)/final_$(corner).spef READING_SDC=$(TOP_SDC) SIGNOFF_MODE=func \
	  $(PNR_RUN) scripts/clock_slew.tcl > $(READING_DIR)/clock_slew_$(corner).log 2>&1 \
	  && grep '^clock slew' $(READING_DIR)/clock_slew_$(corner).log \
	  || { tail -n 12 $(READING_DIR)/clock_slew_$(corner).log; exit 1; }$(newline))

# The report must fail on a reading that leaves out one hold cell, and on a path whose slack does
# not add up from its columns. Run after hold-reading, on its files.
hold-reading-selftest:
	@mkdir -p $(READING_DIR)/selftest
	head -n -1 $(READING_DIR)/cells_FF.txt > $(READING_DIR)/selftest/cells_FF.txt
	sed '0,/slack (MET)/s/^\( *\)\([0-9.]*\)\( *slack (MET)\)/\1999.000\3/' $(READING_DIR)/paths_FF.txt \
	  > $(READING_DIR)/selftest/paths_FF.txt
	@for fault in cells paths; do \
	  cells=$(READING_DIR)/cells_FF.txt; paths=$(READING_DIR)/paths_FF.txt; \
	  if [ $$fault = cells ]; then cells=$(READING_DIR)/selftest/cells_FF.txt; else paths=$(READING_DIR)/selftest/paths_FF.txt; fi; \
	  status=0; $(READING_PY) report --def $(READING_TOP)/final.def --pattern '$(CELL_MIX_HOLD_PATTERN)' \
	    --cells $(READING_DIR)/cells_SS.txt $$cells --paths $(READING_DIR)/paths_SS.txt $$paths \
	    --stage-defs $(foreach stage,cts grt route final,$(READING_TOP)/$(stage).def) \
	    $(foreach lef,$(KIT_LEFS),--lef $(lef)) --block mlse_tile --margin $(READING_MARGIN) \
	    --out $(READING_DIR)/selftest/reading.rst > $(READING_DIR)/selftest/$$fault.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "hold reading gave $$status with the fault $$fault"; exit 1; fi; \
	  grep 'FAIL' $(READING_DIR)/selftest/$$fault.log; \
	done
	@echo "hold reading found both faults"

.PHONY: shift-view-timing shift-view-timing-selftest

# Scan slack of the shift views against flat timing
# Both read the top's stand-alone constraints of the shift mode from the hand-off, whose port
# delays count from the clock port. The constraints' own budgets count from the mean clock arrival
# of the registers that a session loads, which is not the same in the flat design and in the top
# with its tile views, so the two would differ by that shift as well.
SCAN_SLACK_DIR = $(LEVEL_CHECK_DIR)/scan_slack
SCAN_SLACK_TOLERANCE ?= 5
SCAN_SLACK_SDC = $(HANDOFF)/mlse_top/mlse_top_shift.sdc
SCAN_SLACK_HANDOFF = $(SCAN_SLACK_SDC) $(HANDOFF)/mlse_top/mlse_top.v \
  $(foreach corner,SS FF,$(HANDOFF)/mlse_top/mlse_top_$(corner).spef $(HANDOFF)/mlse_tile/mlse_tile_shift_$(corner).lib)

# $(call scan_slack_flat,DIR,CORNER,CHECK)
define scan_slack_flat
@echo "scan slack flat $(3) $(2) > $(1)/flat_$(3).log"
@$(call flat_session,scripts/scan_slack.tcl,$(2),shift,$(1)/flat_$(3).log,SCAN_LEVELS=flat SCAN_CHECK=$(3) \
  FLAT_SDC=$(SCAN_SLACK_SDC) SCAN_OUT=$(1)/flat_$(3).txt) || { tail -n 12 $(1)/flat_$(3).log; exit 1; }
@grep '^scan slack' $(1)/flat_$(3).log
endef

# $(call scan_slack_views,DIR,CORNER,CHECK,TILE_VIEW)
define scan_slack_views
@echo "scan slack views $(3) $(2) with $(4) > $(1)/views_$(3).log"
@SCAN_LEVELS=views SCAN_CHECK=$(3) SIGNOFF_MODE=shift SCAN_LIBERTY='$(call corner_libs,$(2))' SCAN_TILE_VIEW=$(4) \
  SCAN_TOP_NETLIST=$(HANDOFF)/mlse_top/mlse_top.v SCAN_TOP_SPEF=$(HANDOFF)/mlse_top/mlse_top_$(2).spef \
  SCAN_SDC=$(SCAN_SLACK_SDC) SCAN_OUT=$(1)/views_$(3).txt $(FLAT_RUN) scripts/scan_slack.tcl \
  > $(1)/views_$(3).log 2>&1 || { tail -n 12 $(1)/views_$(3).log; exit 1; }
@grep '^scan slack' $(1)/views_$(3).log
endef

# $(call scan_slack_compare,FLAT_DIR,VIEWS_DIR)
define scan_slack_compare
python3 scripts/scan_slack_compare.py --flat $(1)/flat_setup.txt $(1)/flat_hold.txt \
  --views $(2)/views_setup.txt $(2)/views_hold.txt --tolerance $(SCAN_SLACK_TOLERANCE) --chains $(TOP_CHAINS)
endef

shift-view-timing: $(FLAT_INPUTS) $(TOP_CHAINS) $(TILE_SHIFT_VIEWS)
	@for file in $(SCAN_SLACK_HANDOFF); do test -f $$file || { echo "no $$file: run make handoff"; exit 1; }; done
	@for pair in $(foreach corner,SS FF,$(HANDOFF)/mlse_tile/mlse_tile_shift_$(corner).lib:$(TILE_DIR)/mlse_tile_shift_$(corner).lib \
	  $(HANDOFF)/mlse_top/mlse_top_$(corner).spef:$(call TOP_FINAL_SPEF,$(corner))) $(HANDOFF)/mlse_top/mlse_top.v:$(TOP_FINAL_NETLIST); do \
	  cmp -s $${pair%%:*} $${pair#*:} || { echo "$${pair%%:*} is not $${pair#*:}: run make handoff"; exit 1; }; done
	@mkdir -p $(SCAN_SLACK_DIR)
	$(call scan_slack_flat,$(SCAN_SLACK_DIR),SS,setup)
	$(call scan_slack_flat,$(SCAN_SLACK_DIR),FF,hold)
	$(call scan_slack_views,$(SCAN_SLACK_DIR),SS,setup,$(HANDOFF)/mlse_tile/mlse_tile_shift_SS.lib)
	$(call scan_slack_views,$(SCAN_SLACK_DIR),FF,hold,$(HANDOFF)/mlse_tile/mlse_tile_shift_FF.lib)
	$(call scan_slack_compare,$(SCAN_SLACK_DIR),$(SCAN_SLACK_DIR)) | tee $(SCAN_SLACK_DIR)/compare.txt

# The comparison must fail with the tile's slow view read for hold at FF. Run after shift-view-timing,
# on its flat slacks.
shift-view-timing-selftest: $(TOP_CHAINS)
	@test -f $(SCAN_SLACK_DIR)/flat_hold.txt || { echo "no flat slacks in $(SCAN_SLACK_DIR): run make shift-view-timing"; exit 1; }
	@mkdir -p $(SCAN_SLACK_DIR)/selftest
	cp $(SCAN_SLACK_DIR)/views_setup.txt $(SCAN_SLACK_DIR)/selftest/
	$(call scan_slack_views,$(SCAN_SLACK_DIR)/selftest,FF,hold,$(HANDOFF)/mlse_tile/mlse_tile_shift_SS.lib)
	@status=0; $(call scan_slack_compare,$(SCAN_SLACK_DIR),$(SCAN_SLACK_DIR)/selftest) \
	  > $(SCAN_SLACK_DIR)/selftest/compare.txt || status=$$?; cat $(SCAN_SLACK_DIR)/selftest/compare.txt; \
	if [ $$status -ne 1 ] || ! grep -q '^scan slack: FAIL' $(SCAN_SLACK_DIR)/selftest/compare.txt; then \
	  echo "scan slack selftest: the comparison gave $$status on the slow tile view at FF"; exit 1; fi
	@echo "scan slack selftest: the comparison failed on the wrong tile view as it must"
