# Module equivalence: the tools' part
# scripts/module_equivalence.mk says what is compared and prints the verdicts; this file holds
# the synthesis, the proof and the simulators, with their options. Each macro writes its outcome to
# a file in words of its own, and none of them stops the recipe, so every module gets its line.

# Every tool here runs on at most this many threads.
MEQ_THREADS := 4

# The proof's own budget, and a hard stop a little later in case the checker overruns it
MEQ_WALL_S := 300
MEQ_STOP_S := 420

# clk_dsp's functional period; it only steers the choice of cells.
MEQ_PERIOD_PS := 1176

# $(call meq_synthesize,TOP,CLOCK,OUT,FILES)
# The new RTL through the project's synthesis script, as $(call synthesize) runs it, with the
# instantiated clock gates kept. One line, so that a failure can be recorded in place.
define meq_synthesize
mkdir -p $(3) && printf '%s\n' 'create_clock -name $(2) -period $(MEQ_PERIOD_PS) [get_ports $(2)]' > $(3)/module.sdc \
  && SYNTH_TOP=$(1) SYNTH_SDC=$(3)/module.sdc SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT=$(3) SYNTH_BLACKBOX='' \
  SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_THREADS=$(MEQ_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_EXTRA_DERATE=$(SYNTH_EXTRA_DERATE) SYNTH_SLVT_MAX_PERCENT=$(SYNTH_SLVT_MAX_PERCENT) SIGNOFF_MODE=func \
  $(SYNTH) --run-record $(3)/synth.run.json $(SYNTH_SCRIPT) $(4) > $(3)/synth.log 2>&1
endef

# $(call meq_reference,TOP,FILES,OUT)
meq_reference = mkdir -p $(dir $(3)) && $(SYNTH) ref --top $(1) --threads $(MEQ_THREADS) --findings $(3).findings \
  -o $(3) $(2) > $(3).log 2>&1

# The job of one proof. The release 1.0 module is the golden (design 1), the synthesized new one
# the candidate (design 2). Its clock gates stand for the enables of their flops
# (clock_gates: as_enables), and scan_en, which the golden has only as an unused port, is held at
# 0. Mode replace, as in make equivalence-tile: every power-up of the new module acts as one of the
# old, for all outputs in all cycles. Registers cannot be paired one to one, since the gates'
# latches have no partner in the golden.
# $(call meq_job,FOLDER,GOLDEN_TOP,TOP,CLOCK)
define meq_job
printf '%s\n' \
  "input_paths:" \
  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
  "  - ['net/net.v', 'ref/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(3)'" \
  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(realpath $(SLOW_LIBS)),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['$(4)']" \
  "clock_gates: as_enables" \
  "constants: {scan_en: 0}" \
  "hints: ['stages']" \
  "threads: $(MEQ_THREADS)" \
  "budget_wall_s: $(MEQ_WALL_S)" \
  "report_json: 'report.json'" \
  "trace_vcd: 'difference.vcd'" \
  > $(1)/job.yaml
endef

# $(call meq_prove,DIR,GOLDEN_TOP,GOLDEN_FILES,TOP,FILES,CLOCK)
# Writes DIR/proof.txt: 'proved', 'differs' or 'undecided', then the checker's exit and seconds or
# what went wrong. Only exit 0 proves; 1 is a difference; 2 (no answer, also at the end of the
# budget), 3 (the candidate refused, as a gated clock it cannot take), 4, 5 and the hard stop leave
# the proof undecided. The checker refuses symbolic links and inputs in its working folder, so it
# runs in the real path of DIR/proof with its inputs one folder below.
define meq_prove
@echo "$(4): proof: reference, synthesis and eqcheck in $(1)/proof"
@rm -rf $(1)/proof $(1)/synth
@mkdir -p $(1)/proof/net
@if ! ($(call meq_reference,$(2),$(3),$(1)/proof/ref/ref.v)); then \
  echo "undecided: the reference was not written ($(1)/proof/ref/ref.v.log)" > $(1)/proof.txt; \
elif ! ($(call meq_synthesize,$(4),$(6),$(1)/synth,$(5))); then \
  echo "undecided: synthesis failed ($(1)/synth/synth.log)" > $(1)/proof.txt; \
else \
  cp $(1)/synth/synth.v $(1)/proof/net/net.v; \
  cp -r $(1)/synth/stages $(1)/proof/stages; \
  $(call meq_job,$(1)/proof,$(2),$(4),$(6)); \
  start=$$(date +%s); status=0; \
  (cd "$$(realpath $(1)/proof)" && timeout $(MEQ_STOP_S) $(EQUIV) --config job.yaml > equivalence.log 2>&1) \
    || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  case $$status in \
    0) echo "proved: eqcheck exit 0 in $$seconds s" ;; \
    1) echo "differs: eqcheck exit 1 in $$seconds s, $(1)/proof/equivalence.log" ;; \
    2) echo "undecided: eqcheck exit 2 (no answer) in $$seconds s of a budget of $(MEQ_WALL_S) s," \
      "$(1)/proof/equivalence.log" ;; \
    3) echo "undecided: eqcheck exit 3 (the candidate refused) in $$seconds s, $(1)/proof/equivalence.log" ;; \
    124) echo "undecided: eqcheck stopped after $(MEQ_STOP_S) s, $(1)/proof/equivalence.log" ;; \
    *) echo "undecided: eqcheck exit $$status (no check ran) in $$seconds s, $(1)/proof/equivalence.log" ;; \
  esac > $(1)/proof.txt; \
fi
@grep -h 'Verdict:' $(1)/proof/equivalence.log 2>/dev/null | sed 's/^.*Verdict: /  eqcheck: /' | cut -c1-200 || true
endef

# Simulation
# The comparisons run in each simulator of MEQ_SIMULATORS, each seed of MEQ_SEEDS for MEQ_CYCLES
# cycles. Poppy runs each seed; the bench also takes the seed as +seed, which alone sets its
# stimulus, so that Verilator runs the same cycles. Verilator builds the bench once; it is
# two-state, so the entries of both designs start at 0 there.
MEQ_SIMULATORS ?= poppy verilator
MEQ_POPPY_OPTIONS = --build-threads $(MEQ_THREADS) --seed $(1)
MEQ_VERILATOR ?= verilator
MEQ_VERILATOR_OPTIONS := --binary --timing --assert -j $(MEQ_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style

# Each run appends one line to RESULTS: the simulator, the seed (or 'all'), then 'pass' (exit 0
# and a line COMPARE PASS, which poppy must print last), 'differs' with the bench's first
# difference, or 'error' with the log.
MEQ_DIFFERENCE := cycle [0-9]*: [^ ]* differs: .*

# $(call meq_sim_poppy,DIR,BENCH_TOP,FILE_LIST,RESULTS)
define meq_sim_poppy
@echo "$(2): poppy, seeds $(MEQ_SEEDS), $(MEQ_CYCLES) cycles each, in $(1)"
@rm -rf $(1)
@mkdir -p $(1)
@for seed in $(MEQ_SEEDS); do \
  log=$(1)/seed_$$seed.log; status=0; \
  $(call simulate,$(2),-f $(3),$(call MEQ_POPPY_OPTIONS,$$seed) +seed=$$seed +cycles=$(MEQ_CYCLES),$$log) \
    || status=$$?; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "COMPARE PASS" ]; then \
    echo "poppy $$seed pass $$(grep -m 1 '^$(2):' $$log | cut -d';' -f2-)"; \
  elif grep -q '$(MEQ_DIFFERENCE)' $$log; then \
    echo "poppy $$seed differs $$(grep -m 1 -o '$(MEQ_DIFFERENCE)' $$log) ($$log)"; \
  else \
    echo "poppy $$seed error exit $$status ($$log)"; \
  fi; \
done >> $(4)
endef

# $(call meq_sim_verilator,DIR,BENCH_TOP,FILE_LIST,RESULTS)
define meq_sim_verilator
@echo "$(2): verilator, seeds $(MEQ_SEEDS), $(MEQ_CYCLES) cycles each, in $(1)"
@rm -rf $(1)
@mkdir -p $(1)
@if ! $(MEQ_VERILATOR) $(MEQ_VERILATOR_OPTIONS) --top-module $(2) -Mdir $(1)/obj -f $(3) > $(1)/build.log 2>&1; \
then \
  echo "verilator all error the bench did not build ($(1)/build.log)" >> $(4); \
else \
  for seed in $(MEQ_SEEDS); do \
    log=$(1)/seed_$$seed.log; status=0; \
    $(1)/obj/V$(2) +seed=$$seed +cycles=$(MEQ_CYCLES) +verilator+quiet > $$log 2>&1 || status=$$?; \
    if [ $$status -eq 0 ] && grep -qx 'COMPARE PASS' $$log; then \
      echo "verilator $$seed pass"; \
    elif grep -q '$(MEQ_DIFFERENCE)' $$log; then \
      echo "verilator $$seed differs $$(grep -m 1 -o '$(MEQ_DIFFERENCE)' $$log) ($$log)"; \
    else \
      echo "verilator $$seed error exit $$status ($$log)"; \
    fi; \
  done >> $(4); \
fi
endef
