# Module equivalence of the clock-gated storage with release 1.0
# The sample file, the decision file and the window buffer clock their storage through the kit's
# clock gate. With scan_en at 0 each must act as its release 1.0 version, cycle for cycle at every
# output. For each module:
# - a proof: the release 1.0 RTL is the golden, the new RTL synthesized with its clock gates the
#   candidate, the gates taken as enables and scan_en held at 0. Only the checker's exit 0 proves;
#   a proof that ends without an answer is said to be undecided, and is no pass;
# - a comparison in simulation: a bench in verify/ drives the new module and a renamed copy of the
#   release 1.0 module with the same random inputs and compares every output in every cycle, in
#   each simulator of MEQ_SIMULATORS, for each seed of MEQ_SEEDS.
# A module passes when the proof did not find a difference and every comparison agreed. The
# copies of release 1.0 are made here from git and never kept in the repository. The tools and
# their options are in tools/module_equivalence.mk.
#
# make module-equivalence-selftest plants a known difference in a copy of each new module and
# passes only when the proof finds it (exit 1) and every comparison run reports it.

MEQ_DIR := $(BUILD)/module_equivalence
MEQ_RELEASE := c8658fa
MEQ_MODULES ?= tile_sample_rf tile_decision_rf mlse_window_buffer
MEQ_SEEDS ?= 1 2 3
MEQ_CYCLES ?= 100000

MEQ_GATE_FILES := rtl/common/mlse_clock_gate.sv
MEQ_GATE_MODEL := tb/models/ICGx2_ASAP7_75t_L.sv

# Each module: its RTL, the packages it imports, its clock, its bench, and the difference that the
# selftest plants (a sed script, which must change the file) with a note of what it does.
MEQ_RTL_tile_sample_rf := rtl/tile/tile_sample_rf.sv
MEQ_PACKAGES_tile_sample_rf := rtl/common/mlse_pkg.sv
MEQ_CLOCK_tile_sample_rf := clk
MEQ_BENCH_tile_sample_rf := verify/compare_sample_rf_tb.sv
MEQ_PLANT_tile_sample_rf := s/for \(int port = 0; port < 4; port\+\+\)/for (int port = 3; port >= 0; port--)/
MEQ_PLANT_NOTE_tile_sample_rf := the lower port winning where two ports write one entry

MEQ_RTL_tile_decision_rf := rtl/tile/tile_decision_rf.sv
MEQ_PACKAGES_tile_decision_rf := rtl/common/mlse_pkg.sv
MEQ_CLOCK_tile_decision_rf := clk
MEQ_BENCH_tile_decision_rf := verify/compare_decision_rf_tb.sv
MEQ_PLANT_tile_decision_rf := s/(\.enable +\(write_enable_q.*)\),$$/\1 || b == 1 \&\& e == 3),/
MEQ_PLANT_NOTE_tile_decision_rf := the gate of bank 1 entry 3 held open

MEQ_RTL_mlse_window_buffer := rtl/top/mlse_window_buffer.sv
MEQ_PACKAGES_mlse_window_buffer := rtl/common/mlse_pkg.sv rtl/top/mlse_top_pkg.sv
MEQ_CLOCK_mlse_window_buffer := clk_dsp
MEQ_BENCH_mlse_window_buffer := verify/compare_window_buffer_tb.sv
MEQ_PLANT_mlse_window_buffer := s/(\.enable +\(half_write\[slot\]\[half\])\),$$/\1 || slot == 9 \&\& half == 1),/
MEQ_PLANT_NOTE_mlse_window_buffer := the gate of the upper half of chunk 9 held open

.PHONY: module-equivalence module-equivalence-selftest

# $(call meq_prepare,MODULE,DIR,NEW_RTL)
# DIR/rtl gets the release 1.0 module renamed MODULE_rel10 for the bench, and a copy of that with
# an unused input scan_en after the clock for the golden, whose ports must match the candidate's.
# In the selftest NEW_RTL is DIR/rtl/MODULE.sv, the new module with the planted difference.
define meq_prepare
@rm -rf $(2)
@mkdir -p $(2)/rtl
git show $(MEQ_RELEASE):$(MEQ_RTL_$(1)) | sed -E 's/\bmodule $(1)\b/module $(1)_rel10/' > $(2)/rtl/$(1)_rel10.sv
@test "$$(grep -c '^module $(1)_rel10$$' $(2)/rtl/$(1)_rel10.sv)" = 1 && ! grep -q scan_en $(2)/rtl/$(1)_rel10.sv \
  || { echo "$(2)/rtl/$(1)_rel10.sv: not the release 1.0 module $(1) without scan_en"; exit 1; }
@sed -E '/^\s*input\s+logic\s+$(MEQ_CLOCK_$(1))\s*,/a\  input  logic scan_en,' $(2)/rtl/$(1)_rel10.sv \
  > $(2)/rtl/$(1)_rel10_ports.sv
@test "$$(grep -c '^  input  logic scan_en,$$' $(2)/rtl/$(1)_rel10_ports.sv)" = 1 \
  || { echo "$(2)/rtl/$(1)_rel10_ports.sv: scan_en was not added once"; exit 1; }
$(if $(filter $(2)/rtl/%,$(3)),sed -E -e '$(MEQ_PLANT_$(1))' $(MEQ_RTL_$(1)) > $(3)
@! cmp -s $(MEQ_RTL_$(1)) $(3) || { echo "$(3): the planted difference changed nothing"; exit 1; })
@printf '%s\n' $(MEQ_PACKAGES_$(1)) $(MEQ_GATE_FILES) $(MEQ_GATE_MODEL) $(3) $(2)/rtl/$(1)_rel10.sv \
  $(MEQ_BENCH_$(1)) > $(2)/files.f
@: > $(2)/runs.txt
endef

# The golden's and the candidate's sources, and the bench's top
meq_golden = $(MEQ_PACKAGES_$(1)) $(2)/rtl/$(1)_rel10_ports.sv
meq_candidate = $(MEQ_PACKAGES_$(1)) $(MEQ_GATE_FILES) $(2)
meq_bench = $(basename $(notdir $(MEQ_BENCH_$(1))))

# $(call meq_run,MODULE,DIR,NEW_RTL): the proof and the comparisons, each recorded in DIR
define meq_run
$(call meq_prove,$(2),$(1)_rel10,$(call meq_golden,$(1),$(2)),$(1),$(call meq_candidate,$(1),$(3)),$(MEQ_CLOCK_$(1)))
$(call meq_compare,$(1),$(2))
endef

# $(call meq_compare,MODULE,DIR): the bench in each simulator
meq_compare = $(foreach sim,$(MEQ_SIMULATORS),\
  $(call meq_sim_$(sim),$(2)/$(sim),$(call meq_bench,$(1)),$(2)/files.f,$(2)/runs.txt)$(newline))

# The comparisons as one phrase
MEQ_RUNS_NOTE = $(subst $(space), and ,$(strip $(MEQ_SIMULATORS))), seeds $(MEQ_SEEDS), $(MEQ_CYCLES) cycles each

# $(call meq_outcome,DIR): sets the shell's proof (the proof's word: proved, differs or undecided),
# detail, runs, and the runs that passed and that found a difference
define meq_outcome
proof=$$(cut -d: -f1 $(1)/proof.txt); detail=$$(cut -d' ' -f2- $(1)/proof.txt); \
runs=$$(wc -l < $(1)/runs.txt); \
passed=$$(awk '$$3 == "pass"' $(1)/runs.txt | wc -l); \
found=$$(awk '$$3 == "differs"' $(1)/runs.txt | wc -l)
endef

# $(call meq_verdict,MODULE,DIR): DIR/verdict.txt, one line ending in pass or FAIL. A module passes
# when the proof found no difference, proved or not, and every comparison ran and agreed.
define meq_verdict
@$(call meq_outcome,$(2)); \
case $$proof in \
  proved) said="proved ($$detail)" ;; \
  differs) said="the proof found a difference ($$detail)" ;; \
  *) said="proof undecided ($$detail), so no pass by proof" ;; \
esac; \
if [ $$runs -gt 0 ] && [ $$passed -eq $$runs ]; then \
  compared="compared in simulation, equal in every cycle ($(MEQ_RUNS_NOTE))"; \
else \
  compared="compared in simulation: $$(awk '$$3 != "pass" {print; exit}' $(2)/runs.txt)"; \
fi; \
if [ $$proof != differs ] && [ $$runs -gt 0 ] && [ $$passed -eq $$runs ]; then result=pass; else result=FAIL; fi; \
echo "$(1): $$said; $$compared: $$result" > $(2)/verdict.txt
endef

# $(call meq_selftest_verdict,MODULE,DIR): the same for a planted difference, which passes only
# when the proof found it and every comparison reported it
define meq_selftest_verdict
@$(call meq_outcome,$(2)); \
if [ $$proof = differs ]; then said="the proof found it ($$detail)"; \
else said="the proof did not find it: $$proof ($$detail)"; fi; \
first=$$(awk '$$3 == "differs" {print $$1, "seed", $$2 ",", $$4, $$5, $$6; exit}' $(2)/runs.txt); \
if [ $$runs -gt 0 ] && [ $$found -eq $$runs ]; then \
  compared="every comparison found it ($(MEQ_RUNS_NOTE); first: $$first differs)"; \
else \
  compared="not every comparison found it: $$(awk '$$3 != "differs" {print; exit}' $(2)/runs.txt)"; \
fi; \
if [ $$proof = differs ] && [ $$runs -gt 0 ] && [ $$found -eq $$runs ]; then result=pass; else result=FAIL; fi; \
echo "$(1) with $(MEQ_PLANT_NOTE_$(1)): $$said; $$compared: $$result" > $(2)/verdict.txt
endef

# $(call meq_report,VERDICT_FILES,NAME): the verdicts, one line a module, and the exit
define meq_report
@echo "$(2):"
@cat $(1)
@! grep -q 'FAIL$$' $(1) || { echo "$(2): FAIL"; exit 1; }
endef

# $(call meq_module,MODULE,DIR,NEW_RTL,VERDICT)
define meq_module
$(call meq_prepare,$(1),$(2),$(3))
$(call meq_run,$(1),$(2),$(3))
$(call $(4),$(1),$(2))
endef

# $(call meq_modules,DIR,NEW_RTL,VERDICT): every module of MEQ_MODULES, one after another, in
# DIR/MODULE, where $(call NEW_RTL,MODULE,DIR) names the new RTL
meq_modules = $(foreach module,$(MEQ_MODULES),\
  $(call meq_module,$(module),$(1)/$(module),$(call $(2),$(module),$(1)),$(3))$(newline))
meq_new_rtl = $(MEQ_RTL_$(1))
meq_planted_rtl = $(2)/$(1)/rtl/$(1).sv

MEQ_INPUTS = $(SLOW_LIBS) $(MEQ_GATE_FILES) $(MEQ_GATE_MODEL) \
  $(foreach module,$(MEQ_MODULES),$(MEQ_RTL_$(module)) $(MEQ_PACKAGES_$(module)) $(MEQ_BENCH_$(module)))
MEQ_SELFTEST_DIR := $(MEQ_DIR)/selftest

module-equivalence: $(MEQ_INPUTS)
	$(call meq_modules,$(MEQ_DIR),meq_new_rtl,meq_verdict)
	$(call meq_report,$(MEQ_MODULES:%=$(MEQ_DIR)/%/verdict.txt),module equivalence)

module-equivalence-selftest: $(MEQ_INPUTS)
	$(call meq_modules,$(MEQ_SELFTEST_DIR),meq_planted_rtl,meq_selftest_verdict)
	$(call meq_report,$(MEQ_MODULES:%=$(MEQ_SELFTEST_DIR)/%/verdict.txt),module equivalence selftest)
