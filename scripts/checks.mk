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
CELL_MIX_TILE ?= $(BUILD)/mlse_tile/synth.v
CELL_MIX_TOP ?= $(BUILD)/mlse_top/synth.v
CELL_MIX_OPTIONS = --lef-dir $(CELL_MIX_LEF_DIR) --hold-pattern '$(CELL_MIX_HOLD_PATTERN)' \
  --slvt-max $(SYNTH_SLVT_MAX_PERCENT) --hold-max $(HOLD_AREA_MAX_PERCENT)

cell-mix-tile: $(CELL_MIX_TILE)
	@mkdir -p $(CHECK_DIR)
	$(CELL_MIX) $(CELL_MIX_OPTIONS) $(CELL_MIX_TILE) | tee $(CHECK_DIR)/cell_mix_tile.txt

cell-mix-top: $(CELL_MIX_TOP)
	@mkdir -p $(CHECK_DIR)
	$(CELL_MIX) $(CELL_MIX_OPTIONS) --block mlse_tile $(CELL_MIX_TOP) | tee $(CHECK_DIR)/cell_mix_top.txt
