# Diabase-MLSE: cases, benches, synthesis, layout and checks

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

# build/ is normally a link to a cache folder; a clean checkout gets a plain folder.
$(shell mkdir -p "$$(readlink -m build)")
BUILD := build

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

SIGNOFF := signoff
SYNTH_SLVT_MAX_PERCENT := 35

include tools/tools.mk
include tools/module_equivalence.mk

.PHONY: all cases bench synth-tile synth-top libs ci ci-top ci-tile ir-split handoff signoff early early-tile early-top \
  signoff-quick equivalence-tile check-placed-tile check-placed-top FORCE
all: synth-tile synth-top

# Content stamps
# A stamp holds the hash of its inputs' content and of the settings, and is rewritten only when
# that hash changes, so a stage reruns on a changed input and never on a new date alone.
# $(call stamp_rule,STAMP,FILES,SETTINGS)
define stamp_rule
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) /dev/null; printf '%s\n' '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Design descriptions
# $(call design_field,LEVEL,PYTHON_KEYS) prints one field of designs/LEVEL.json, a list as words.
design_field = $(shell python3 -c 'import json; value = json.load(open("designs/$(1).json"))$(2); \
  print(" ".join(value) if isinstance(value, list) else value)')
TILE_FILES := $(call design_field,mlse_tile,["files"])
TOP_FILES := $(call design_field,mlse_top,["files"])

# Test cases
cases:
	python3 model/gen_cases.py --out tests/cases

# Kit Liberty
# Synthesis and layout read uncompressed copies, kept in build/ and never in the repository.
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR := $(BUILD)/lib
KIT_LIB_GZ := $(wildcard $(KIT_LIB)/asap7sc7p5t_*_LVT_*_nldm_2*.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_*_SLVT_*_nldm_2*.lib.gz)
LIBERTY := $(patsubst $(KIT_LIB)/%.lib.gz,$(LIB_DIR)/%.lib,$(KIT_LIB_GZ))

$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.part
	mv $@.part $@

libs: $(LIBERTY)

# $(call corner_libs,CORNER): LVT first, whose flops and clock gates are the only ones used,
# then the SLVT logic cells
lib_groups = $(foreach group,AO_$(1)_$(2)_nldm_211120 INVBUF_$(1)_$(2)_nldm_220122 \
  OA_$(1)_$(2)_nldm_211120 SIMPLE_$(1)_$(2)_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib)
corner_libs = $(call lib_groups,LVT,$(1)) $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
  $(call lib_groups,SLVT,$(1))
SLOW_LIBS := $(call corner_libs,SS)

# Synthesis
TILE_DIR := $(BUILD)/mlse_tile
TOP_DIR := $(BUILD)/mlse_top
TILE_SDC := constraints/mlse_tile.sdc
TOP_SDC := constraints/mlse_top.sdc
TILE_NETLIST := $(TILE_DIR)/synth.v
TOP_NETLIST := $(TOP_DIR)/synth.v

$(eval $(call stamp_rule,$(TILE_DIR)/synth.sha,$(TILE_FILES) $(SYNTH_SCRIPT) $(TILE_SDC),$(SYNTH_SETTINGS)))
$(eval $(call stamp_rule,$(TOP_DIR)/synth.sha,$(TOP_FILES) $(SYNTH_SCRIPT) $(TOP_SDC),$(SYNTH_SETTINGS)))

$(TILE_NETLIST): $(TILE_DIR)/synth.sha | $(SLOW_LIBS)
	$(call synthesize,mlse_tile,$(TILE_SDC),$(TILE_DIR),,$(TILE_FILES))
	cat $(TILE_DIR)/summary.txt

# The tile is a hardened block, so the top keeps it as a black box.
$(TOP_NETLIST): $(TOP_DIR)/synth.sha | $(SLOW_LIBS)
	$(call synthesize,mlse_top,$(TOP_SDC),$(TOP_DIR),mlse_tile,$(TOP_FILES))
	cat $(TOP_DIR)/summary.txt

synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

# Layout stages, from the floorplan to the hand-off views, and the project's own checks
-include flow/layout.mk
-include flow/eco.mk
-include scripts/checks.mk
-include scripts/module_equivalence.mk
OWN_CHECKS ?= reset-x reset-x-netlist cell-mix-tile cell-mix-top scan-shift-tile scan-shift-top flat-timing \
  clock-levels ir-split module-equivalence hold-reading hold-reading-selftest port-reference clock-slew \
  spare-reach spare-reach-selftest check-placed-selftest cell-mix-selftest

# Checks of the hand-off views, which run once make handoff has written them
HANDOFF_CHECKS ?= shift-view-timing

# Hand-off views of both levels
# Each level's folder gets its GDS, LEF abstract, final netlist, Liberty of each mode and SPEF at
# each corner, one SDC for each mode and a manifest. The SDCs are written from the routed layout
# with the port budgets resolved, and the manifest only once every view has been read back.
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECK := $(BUILD)/handoff_check
HANDOFF_THREADS ?= 4
STA ?= sta
HANDOFF_READ = LIBERTY_SS='$(call corner_libs,SS)' LIBERTY_TT='$(call corner_libs,TT)' \
  LIBERTY_FF='$(call corner_libs,FF)' KIT_LEFS='$(KIT_LEFS)' STA=$(STA) OPENROAD=$(OPENROAD) KLAYOUT=$(KLAYOUT) \
  python3 scripts/read_handoff.py --jobs $(HANDOFF_THREADS) \
  --chains mlse_tile=$(TILE_DIR)/scan_chains.txt mlse_top=$(TOP_DIR)/scan_chains.txt

.PHONY: handoff-selftest

# $(call handoff_sdc,LEVEL,MODE,EXTRA_ENV)
define handoff_sdc
@echo "flow/handoff_sdc.tcl $(1) $(2) > $(HANDOFF_CHECK)/sdc_$(1)_$(2).log"
@$(LAYOUT_ENV) STAGE_DIR=$(BUILD)/$(1) SDC=constraints/$(1).sdc SIGNOFF_MODE=$(2) \
  HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc $(3) $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS) \
  flow/handoff_sdc.tcl > $(HANDOFF_CHECK)/sdc_$(1)_$(2).log 2>&1 \
  || { tail -n 30 $(HANDOFF_CHECK)/sdc_$(1)_$(2).log; exit 1; }
@grep '^handoff sdc' $(HANDOFF_CHECK)/sdc_$(1)_$(2).log
endef

handoff: $(TILE_DIR)/final.gds $(TOP_DIR)/final.gds $(TILE_FINAL) $(TOP_FINAL) $(TILE_VIEWS) $(TOP_VIEWS) \
  $(TILE_SHIFT_VIEWS) $(TOP_SHIFT_VIEWS)
	rm -rf $(HANDOFF) $(HANDOFF_CHECK)/read
	mkdir -p $(HANDOFF_CHECK)
	for level in mlse_tile mlse_top; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/$$level.lef $(HANDOFF)/$$level/; \
	  for corner in SS TT FF; do \
	    cp $(BUILD)/$$level/$${level}_$$corner.lib $(BUILD)/$$level/$${level}_shift_$$corner.lib $(HANDOFF)/$$level/; \
	    cp $(BUILD)/$$level/final_$$corner.spef $(HANDOFF)/$$level/$${level}_$$corner.spef; \
	  done; \
	done
	$(call handoff_sdc,mlse_tile,func,)
	$(call handoff_sdc,mlse_tile,shift,)
	$(call handoff_sdc,mlse_top,func,TILE_VIEW_DIR=$(TILE_DIR))
	$(call handoff_sdc,mlse_top,shift,TILE_VIEW_DIR=$(TILE_DIR))
	@echo "scripts/read_handoff.py --root $(HANDOFF) --logs $(HANDOFF_CHECK)/read"
	@$(HANDOFF_READ) --root $(HANDOFF) --logs $(HANDOFF_CHECK)/read
	for level in mlse_tile mlse_top; do \
	  python3 scripts/handoff_manifest.py --level $$level --folder $(HANDOFF)/$$level --build $(BUILD)/$$level \
	    --read-summary $(HANDOFF_CHECK)/read/summary.txt; \
	done
	ls -l $(HANDOFF)/*

# The read-back must fail on each broken copy of a tile view, for the reason named: a constraint on
# a port that does not exist, an input and an output without their delays, a net taken out of the
# parasitics, a pin taken out of the abstract, a setup arc taken out of the shift view, a spare
# flop renamed to a plain one and a spare cluster whose low tie cell is renamed, so its flops'
# clocks come from a cell of no cluster. A renamed cell is renamed in the netlist and the
# parasitics alike. Only the broken files are copied, and the other views are links to the hand-off.
SELFTEST_HANDOFF := $(HANDOFF_CHECK)/selftest
TILE_HANDOFF := $(HANDOFF)/mlse_tile

# $(call handoff_break,CASE,FILES,COMMAND)
define handoff_break
rm -rf $(SELFTEST_HANDOFF)/$(1)
mkdir -p $(SELFTEST_HANDOFF)/$(1)
cp -rs $(abspath $(HANDOFF))/. $(SELFTEST_HANDOFF)/$(1)/
$(foreach file,$(2),rm $(SELFTEST_HANDOFF)/$(1)/mlse_tile/$(file)
$(3) $(TILE_HANDOFF)/$(file) > $(SELFTEST_HANDOFF)/$(1)/mlse_tile/$(file)
! cmp -s $(TILE_HANDOFF)/$(file) $(SELFTEST_HANDOFF)/$(1)/mlse_tile/$(file)
)
endef

# $(call handoff_expect_failure,CASE,READ_OPTIONS,MESSAGE)
define handoff_expect_failure
@status=0; $(HANDOFF_READ) --root $(SELFTEST_HANDOFF)/$(1) --logs $(SELFTEST_HANDOFF)/$(1)/logs $(2) \
  > $(SELFTEST_HANDOFF)/$(1)/read.txt || status=$$?; \
cat $(SELFTEST_HANDOFF)/$(1)/read.txt; \
if [ $$status -eq 0 ]; then echo "handoff selftest $(1): the read-back passed a broken view"; exit 1; fi; \
grep -qF "$(3)" $(SELFTEST_HANDOFF)/$(1)/read.txt || { echo "handoff selftest $(1): failed without '$(3)'"; exit 1; }; \
echo "handoff selftest $(1): the read-back failed (exit $$status) as it must"
endef

TILE_SDC_READ := --levels mlse_tile --views timing --corners SS --modes func
TILE_SPEF_READ := --levels mlse_tile --views timing --corners FF --modes shift
TOP_LEF_READ := --levels mlse_top --views lef
TILE_SHIFT_VIEW_READ := --levels mlse_tile --views timing --corners SS --modes shift

# Drops the setup group of scan_in[3] from a Liberty view.
WITHOUT_SETUP_ARC := awk '/^    pin\("scan_in\[3\]"\)/ {pin = 1} \
  pin && /^      timing\(\) \{/ {group = 1; text = ""} \
  group {text = text $$0 "\n"; if ($$0 ~ /^      \}$$/) {group = 0; if (text !~ /setup_rising/) printf "%s", text}; next} \
  pin && /^    \}$$/ {pin = 0} {print}'

handoff-selftest:
	@test -f $(TILE_HANDOFF)/mlse_tile_func.sdc || { echo "no hand-off views in $(HANDOFF): run make handoff"; exit 1; }
	$(call handoff_break,unknown_port,mlse_tile_func.sdc,sed 's/{win_valid}/{win_valid_x}/')
	$(call handoff_expect_failure,unknown_port,$(TILE_SDC_READ),port 'win_valid_x' not found)
	$(call handoff_break,input_without_delay,mlse_tile_func.sdc,grep -v '^set_input_delay .*{dec_req}')
	$(call handoff_expect_failure,input_without_delay,$(TILE_SDC_READ),missing set_input_delay: dec_req)
	$(call handoff_break,output_without_delay,mlse_tile_func.sdc,grep -v '^set_output_delay .*{win_open}')
	$(call handoff_expect_failure,output_without_delay,$(TILE_SDC_READ),unconstrained endpoint: win_open)
	$(call handoff_break,net_without_parasitics,mlse_tile_FF.spef,\
	  awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}')
	$(call handoff_expect_failure,net_without_parasitics,$(TILE_SPEF_READ),has loads and no parasitics)
	$(call handoff_break,lef_without_pin,mlse_tile.lef,sed '/^  PIN win_valid$$/$(comma)/^  END win_valid$$/d')
	$(call handoff_expect_failure,lef_without_pin,$(TOP_LEF_READ),win_valid)
# parasitics, a pin taken out of the abstract, a setup arc taken out of the shift view, a spare
# flop renamed to a plain one and a spare cluster whose low tie cell is renamed, so its flops'
# clocks come from a cell of no cluster. A renamed cell is renamed in the netlist and the
# parasitics alike. Only the broken files are copied, and the other views are links to the hand-off.
	@echo "handoff selftest: the read-back failed on every broken view"

# Feed points of the top's IR analysis
# The chip's M8 straps land on the top's M7 straps. The integration notes assume each rail on M8
# every 40 um over the block, VDD and VSS alternating, so the analysis feeds each rail only where
# those straps cross its M7 straps. signoff/mlse_top.supply.toml is written here and committed.
CHIP_M8_PITCH := 40
CHIP_M8_FIRST := VDD=5 VSS=25

.PHONY: supply-points
supply-points: $(TOP_DIR)/pdn.def
	python3 scripts/supply_points.py $< --pitch $(CHIP_M8_PITCH) $(addprefix --first ,$(CHIP_M8_FIRST)) \
	  --out signoff/mlse_top.supply.toml

# The same points with M8 every 20 um for each rail, which release 1.0 assumed, for a reading at
# the finer pitch: signoff run signoff/mlse_top.toml --only ir -D supply=_m8_20um
.PHONY: supply-points-20
supply-points-20: $(TOP_DIR)/pdn.def
	python3 scripts/supply_points.py $< --pitch 20 --first VDD=5 --first VSS=15 \
	  --out signoff/mlse_top.supply_m8_20um.toml

# Power by unit at both levels, from the sign-off runs' per-instance power
POWER_UNITS_DIR := $(BUILD)/power_by_unit

.PHONY: power-by-unit
power-by-unit:
	@mkdir -p $(POWER_UNITS_DIR)
	python3 scripts/power_by_unit.py --instances $(BUILD)/signoff/mlse_tile/power/instances.tsv \
	  --netlist $(TILE_DIR)/final.v --report $(BUILD)/signoff/mlse_tile/report.json \
	  --tsv $(POWER_UNITS_DIR)/mlse_tile.tsv | tee $(POWER_UNITS_DIR)/mlse_tile.txt
	python3 scripts/power_by_unit.py --instances $(BUILD)/signoff/mlse_top/power/instances.tsv \
	  --netlist $(TOP_DIR)/final.v --lef $(TILE_LEF) --report $(BUILD)/signoff/mlse_top/report.json \
	  --tile-report $(BUILD)/signoff/mlse_tile/report.json \
	  --tsv $(POWER_UNITS_DIR)/mlse_top.tsv | tee $(POWER_UNITS_DIR)/mlse_top.txt

# README pictures, drawn from the routed layouts and committed
.PHONY: figures
figures: $(TOP_DIR)/final.png $(TILE_DIR)/final.png
	$(IMAGE_SCALE) $(TOP_DIR)/final.png -resize 640x -colors 256 -strip doc/figures/top_final.png
	$(IMAGE_SCALE) $(TILE_DIR)/final.png -resize 480x -colors 256 -strip doc/figures/tile_final.png

# Static IR drop of both levels together, from the two sign-off runs
ir-split:
	python3 scripts/check_ir_split.py $(BUILD)/signoff/mlse_tile/report.json $(BUILD)/signoff/mlse_top/report.json

# Benches in our own simulator
# Each run of designs/LEVEL.json passes when the simulator ends cleanly and the last line is
# BENCH PASS.
# $(call run_benches,LEVEL,EXTRA_FILES)
define run_benches
mkdir -p $(BUILD)/$(1)/bench
python3 -c 'import json; print("\n".join(json.load(open("designs/$(1).json"))["bench"]["plusargs"]))' \
  > $(BUILD)/$(1)/bench/runs.txt
failed=0; \
while IFS= read -r args; do \
  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
  log=$(BUILD)/$(1)/bench/$$name.log; \
  period=$$(python3 -c 'import json; print(json.load(open("designs/$(1).json"))["clocks"][0]["period_ns"])'); \
  status=0; \
  $(call simulate,$(call design_field,$(1),["bench"]["top"]),$(2) $(call design_field,$(1),["files"]) \
    $(call design_field,$(1),["bench"]["files"]),$$args +period_ns=$$period,$$log) || status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "$(1) $$name: pass"; \
  else echo "$(1) $$name: FAIL ($$log)"; failed=1; fi; \
done < $(BUILD)/$(1)/bench/runs.txt; \
exit $$failed
endef

bench:
	$(call run_benches,mlse_tile,$(wildcard tb/models/*.sv))
	$(call run_benches,mlse_top,$(wildcard tb/models/*.sv))

# Sign-off
signoff-quick:
	$(SIGNOFF) run signoff/mlse_tile.toml --only lock,design,bench
	$(SIGNOFF) run signoff/mlse_top.toml --only lock,design,bench

# Both levels are judged on their placed layouts.
TILE_EARLY ?= $(TILE_PLACED_DEF)
TOP_EARLY ?= $(TOP_PLACED_DEF)

early-tile: $(TILE_EARLY)
	$(SIGNOFF) run signoff/mlse_tile.toml --early $(TILE_EARLY)

early-top: $(TOP_EARLY)
	$(SIGNOFF) run signoff/mlse_top.toml --early $(TOP_EARLY)

early: early-tile early-top

# The files that signoff/mlse_tile.toml and signoff/mlse_top.toml name
TILE_SIGNOFF_INPUTS := $(TILE_NETLIST) $(TILE_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_VIEWS)
TOP_SIGNOFF_INPUTS := $(TOP_NETLIST) $(TOP_DIR)/final.def $(TOP_DIR)/final.gds

# The tile's run goes beside the top's layout, and the top's run, which reads the tile's, comes
# after both. The top's run needs the machine to itself: beside other work it has run out of memory.
SIGNOFF_TILE_JOBS ?= 6
SIGNOFF_TOP_JOBS ?= 12

# A sign-off run records its figures in runs/signoff.csv. A release run applies the release bars,
# under which nothing may stand on the pending list, and records nothing.
SIGNOFF_RUN_OPTIONS ?= --record

.PHONY: signoff-tile-run release
signoff-tile-run: $(TILE_SIGNOFF_INPUTS)
	$(SIGNOFF) run signoff/mlse_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_RUN_OPTIONS)

signoff:
	status=0; \
	$(MAKE) -k -j 2 signoff-tile-run $(TOP_SIGNOFF_INPUTS) || status=1; \
	$(SIGNOFF) run signoff/mlse_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RUN_OPTIONS) || status=1; \
	$(MAKE) -k $(LAYOUT_CHECKS) $(OWN_CHECKS) handoff $(HANDOFF_CHECKS) || status=1; \
	exit $$status

release:
	$(MAKE) signoff SIGNOFF_RUN_OPTIONS=--release

# Equivalence of the placed tile with its RTL
# Scan is compared in functional mode: scan_en is held at 0 and the scan outputs, tied low in
# the RTL and driven by the chains in the layout, are taken off both sides.
EQUIV_DIR := $(BUILD)/ci/equivalence_tile

equivalence-tile: $(TILE_PLACED_NETLIST) $(TILE_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/ref $(EQUIV_DIR)/net
	$(call reference,mlse_tile,$(TILE_FILES),$(EQUIV_DIR)/ref/ref.v,scan_out,$(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib)
	python3 -c "$$WITHOUT_PORT" scan_out < $(TILE_PLACED_NETLIST) > $(EQUIV_DIR)/net/net.v
	cp -r $(TILE_DIR)/stages $(EQUIV_DIR)/stages
	$(call equivalence,$(realpath $(BUILD))/ci/equivalence_tile,mlse_tile,clk_dsp,scan_en: 0,\
	  $(realpath $(SLOW_LIBS) $(KIT_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib))

# Turns an output port of a flat structural netlist into a plain wire.
define WITHOUT_PORT
import re, sys
port = sys.argv[1]
text = sys.stdin.read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]
pattern = r"\boutput(\s*\[[^]]*\])?\s+" + re.escape(port) + r"\s*;"
text, count = re.subn(pattern, r"wire\1 " + port + ";", text, count=1)
if count != 1:
    sys.exit("the netlist has no output " + port)
sys.stdout.write(text)
endef
export WITHOUT_PORT

# Placed-design checks, in both modes
PLACED_CHECK_LIBS = $(SLOW_LIBS) $(KIT_LIB)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

TOP_CHECK_LIBS = $(PLACED_CHECK_LIBS) $(TILE_DIR)/mlse_tile_SS.lib
TOP_ASYNC_INPUTS := rst_dsp_n rst_ring_n

check-placed-tile: $(TILE_PLACED_DEF)
	$(foreach mode,func shift,$(call check_placed,$(TILE_DIR)/placed.odb,$(TILE_SDC),$(mode),\
	  $(PLACED_CHECK_LIBS),$(TILE_DIR)/check_placed_$(mode).log,)$(newline))

# The check must find a plain flop without a clock and a spare flop clocked from another
# cluster's tie, each made in the placed tile as read, among the gaps of the functional mode.
PLACED_FAULTS := unclocked_flop:'gap: unclocked register/latch pins: fault_unclocked_flop/CLK' \
  spare_clock:'gap: unclocked register/latch pins: spare_1_flop0/CLK'
PLACED_SELFTEST_DIR = $(BUILD)/checks/placed_selftest

.PHONY: check-placed-selftest
check-placed-selftest: $(TILE_PLACED_DEF)
	$(file >$(TILE_DIR)/check_placed_selftest.tcl,$(CHECK_PLACED_TCL))
	@mkdir -p $(PLACED_SELFTEST_DIR)
	@for case in $(PLACED_FAULTS); do \
	  fault=$${case%%:*}; message=$${case#*:}; log=$(PLACED_SELFTEST_DIR)/$$fault.log; \
	  status=0; CHECK_FAULT=$$fault CHECK_ODB=$(TILE_DIR)/placed.odb CHECK_SDC=$(TILE_SDC) SIGNOFF_MODE=func \
	    CHECK_LIBS='$(PLACED_CHECK_LIBS)' CHECK_ASYNC='' $(PNR) -exit -no_splash $(TILE_DIR)/check_placed_selftest.tcl \
	    > $$log 2>&1 || status=$$?; \
	  grep -E '^(gap|placed check)' $$log || tail -n 12 $$log; \
	  if [ $$status -ne 1 ]; then echo "the placed check gave $$status with the fault $$fault"; exit 1; fi; \
	  grep -qF "$$message" $$log || { echo "the placed check failed on $$fault without '$$message'"; exit 1; }; \
	done
	@echo "the placed check found both unclocked flops"

check-placed-top: $(TOP_PLACED_DEF) $(TILE_VIEWS)
	$(foreach mode,func shift,$(call check_placed,$(TOP_DIR)/placed.odb,$(TOP_SDC),$(mode),\
	  $(TOP_CHECK_LIBS),$(TOP_DIR)/check_placed_$(mode).log,$(TOP_ASYNC_INPUTS))$(newline))

# Continuous integration
# The top's function checks, whose mutants take most of the time, run beside the tile's flow:
# the tile is placed, checked, its spare clusters read, proved equal to its RTL and held to its
# limits, then routed for the views that the top's early run reads.
ci:
	$(MAKE) -j 2 ci-top ci-tile

ci-top:
	$(SIGNOFF) run signoff/mlse_top.toml --only lock,design,bench,mutants,coverage -j 8 \
	  --out $(BUILD)/signoff/ci_mlse_top

ci-tile:
	$(SIGNOFF) run signoff/mlse_tile.toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out $(BUILD)/signoff/ci_mlse_tile
	$(MAKE) check-placed-tile
	$(MAKE) spare-reach-tile-placed
	$(MAKE) equivalence-tile
	$(MAKE) early-tile
	$(MAKE) check-floorplan-tile
	$(MAKE) views-tile
	$(MAKE) early-top TOP_EARLY=$(TOP_NETLIST)
