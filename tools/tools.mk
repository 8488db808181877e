# Tools and their options; the Makefile and flow/ name only these variables

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_EFFORT := medium
SYNTH_EXTRA_DERATE := 0.05
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SETTINGS = $(SYNTH) $(SYNTH_THREADS) $(SYNTH_EFFORT) $(SYNTH_EXTRA_DERATE) $(SYNTH_SLVT_MAX_PERCENT) $(SLOW_LIBS)

# $(call synthesize,TOP,SDC,OUT,BLACKBOXES,FILES)
define synthesize
mkdir -p $(3)
SYNTH_TOP=$(1) SYNTH_SDC=$(2) SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT=$(3) SYNTH_BLACKBOX='$(4)' \
  SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_EXTRA_DERATE=$(SYNTH_EXTRA_DERATE) SYNTH_SLVT_MAX_PERCENT=$(SYNTH_SLVT_MAX_PERCENT) SIGNOFF_MODE=func \
  $(SYNTH) --run-record $(3)/synth.run.json $(SYNTH_SCRIPT) $(5) > $(3)/synth.log 2>&1 \
  || { tail -n 30 $(3)/synth.log; exit 1; }
grep -E '^(Note|Warning): \[(FLOW-04[0-2]|OUT-012|SDC-00[2-6])\]' $(3)/synth.log > $(3)/synth_notes.txt || true
endef

# Place and route
PNR := laypnr
PNR_THREADS := 8

# Simulator
SIM := poppy sim
SIM_OPTIONS := --threads 4

# $(call simulate,TOP,FILES,PLUSARGS,LOG)
define simulate
$(SIM) $(SIM_OPTIONS) --top $(1) $(2) $(3) > $(4) 2>&1
endef

# Equivalence
EQUIV := eqcheck
EQUIV_WALL_S := 1200
EQUIV_THREADS := 8

# $(call reference,TOP,FILES,OUT,REMOVED_PORTS,CELL_LIBS)
# The reference is the RTL as word-level cells, with the scan outputs taken off. CELL_LIBS give the
# kit cells that the RTL instantiates, such as the clock gate.
define reference
mkdir -p $(dir $(3))
$(SYNTH) ref --top $(1) $(foreach port,$(4),--remove-port $(port)) $(foreach lib,$(5),--lib $(lib)) \
  --findings $(3).findings -o $(3) $(2) \
  > $(3).log 2>&1 || { tail -n 30 $(3).log; exit 1; }
endef

# $(call equivalence,FOLDER,TOP,CLOCKS,CONSTANTS,LIBS)
# FOLDER must be a real path holding ref/ref.v, ref/ref.v.boxes, net/net.v and stages/, because the
# checker refuses symbolic links and inputs in its working folder.
define equivalence
printf '%s\n' \
  "input_paths:" \
  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
  "  - ['net/net.v', 'ref/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(3),'$(clock)'))]" \
  "control_rule: off" \
  "constants: {$(4)}" \
  "hints: ['stages']" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_S)" \
  "report_json: 'report.json'" \
  > $(1)/job.yaml
cd $(1) && $(EQUIV) --config job.yaml > equivalence.log 2>&1 || { tail -n 30 equivalence.log; exit 1; }
endef

comma := ,
space := $(subst ,, )
define newline


endef

# Placed-design check
# $(call check_placed,ODB,SDC,MODE,LIBS,REPORT,ASYNCHRONOUS_INPUTS)
# Fails on a constraint that matches nothing (any warning while the SDC is read), on a port
# without a delay or an unconstrained endpoint, and on a supply pin or grid shape left open.
define check_placed
$(file >$(5).tcl,$(CHECK_PLACED_TCL))
CHECK_ODB=$(1) CHECK_SDC=$(2) SIGNOFF_MODE=$(3) CHECK_LIBS='$(4)' CHECK_ASYNC='$(6)' \
  $(PNR) -exit -no_splash $(5).tcl > $(5) 2>&1 || { tail -n 30 $(5); exit 1; }
if sed -n '/^constraints: begin/,/^constraints: end/p' $(5) | grep -E '^\[(WARNING|ERROR)|^Warning|^Error'; then \
  echo "$(5): the constraints of $(3) do not read cleanly"; exit 1; fi
endef

# An asynchronous input has no input delay, and check_setup counts the endpoints behind it as
# unconstrained although its set_max_delay bounds them; such an endpoint passes only where
# report_checks finds that bound. A spare flop's clock pin is unclocked on purpose and passes only
# on its own cluster's low tie net, driven by that cluster's own tie cell. CHECK_FAULT adds a plain
# flop without a clock (unclocked_flop) or clocks spare_1_flop0 from cluster 2's tie (spare_clock)
# in the design as read, for the self test.
define CHECK_PLACED_TCL
proc spare_tie_clock {name} {
    if {![regexp {^(spare_([0-9]+)_flop[0-9]+)/CLK$$} $$name -> flop index]} {
        return 0
    }
    set clock [[[ord::get_db_block] findInst $$flop] findITerm CLK]
    set net [$$clock getNet]
    if {$$net eq "NULL" || [$$net getName] ne "spare_$${index}_lo"} {
        return 0
    }
    set driver [$$net getFirstOutput]
    return [expr {$$driver ne "NULL" && [[$$driver getInst] getName] eq "spare_$${index}_tielo"}]
}

foreach lib $$::env(CHECK_LIBS) {
    read_liberty $$lib
}
read_db $$::env(CHECK_ODB)

set block [ord::get_db_block]
if {[info exists ::env(CHECK_FAULT)] && $$::env(CHECK_FAULT) ne ""} {
    switch $$::env(CHECK_FAULT) {
        unclocked_flop {
            set flop [odb::dbInst_create $$block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] fault_unclocked_flop]
            foreach supply {VDD VSS} {
                [$$flop findITerm $$supply] connect [$$block findNet $$supply]
            }
        }
        spare_clock {
            foreach tie {spare_1_lo spare_2_lo} {
                [$$block findNet $$tie] setDoNotTouch 0
            }
            set clock [[$$block findInst spare_1_flop0] findITerm CLK]
            $$clock disconnect
            $$clock connect [$$block findNet spare_2_lo]
        }
        default {
            error "no fault $$::env(CHECK_FAULT)"
        }
    }
    puts "fault $$::env(CHECK_FAULT) made in the design as read"
}

puts "constraints: begin"
read_sdc $$::env(CHECK_SDC)
puts "constraints: end"

set gaps 0
set spare_clocks 0
with_output_to_variable setup_report {check_setup -verbose}
set kind ""
foreach line [split $$setup_report "\n"] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$$} $$line -> kind]} {
        continue
    }
    if {![regexp {^\s+(\S+)$$} $$line -> name]} {
        continue
    }
    if {[string match "*missing set_input_delay" $$kind] && $$name in $$::env(CHECK_ASYNC)} {
        continue
    }
    if {[string match "unclocked register*" $$kind] && [spare_tie_clock $$name]} {
        incr spare_clocks
        continue
    }
    if {[string match "unconstrained endpoint*" $$kind]} {
        set endpoint [get_ports -quiet $$name]
        if {$$endpoint eq ""} {
            set endpoint [get_pins -quiet $$name]
        }
        with_output_to_variable bound {report_checks -to $$endpoint -format end}
        if {[regexp {\((MET|VIOLATED)\)} $$bound]} {
            continue
        }
    }
    puts "gap: $$kind: $$name"
    incr gaps
}

foreach net {VDD VSS} {
    check_power_grid -net $$net
}
set open 0
foreach inst [$$block getInsts] {
    foreach iterm [$$inst getITerms] {
        if {[$$iterm getSigType] in {POWER GROUND} && [$$iterm getNet] eq "NULL"} {
            puts "open supply pin [$$inst getName]/[[$$iterm getMTerm] getName]"
            incr open
        }
    }
}
puts "placed check: $$gaps constraint gaps, $$open open supply pins, $$spare_clocks spare flop clocks on their own ties"
if {$$gaps || $$open} {
    exit 1
}
endef
