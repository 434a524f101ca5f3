# MARKED-BYTE ECO
# Included by the Makefile after eco/eco.mk. eco/marker.patch is applied
# with patch -p1 after eco/requant.patch to a copy of its own under
# build/eco/marker/src, so the requantization ECO's copy stays as that
# patch leaves it.

MARKER_PATCH := eco/marker.patch
MARKER_DIR := build/eco/marker
MARKER_SRC := $(MARKER_DIR)/src
MARKER_SYNTH := build/piu_part_metal_eco
MARKER_SIM := $(ECO_DIR)/sim
MARKER_EXTRA_TESTS ?= scale_switch anchor_special anchor_density core_reset unit_rounding

.PHONY: eco-marker-src eco-marker-synth eco-marker-bench eco-marker-test eco-marker-sim-rtl \
  eco-marker-sim-requant-rtl eco-check-marker eco-checks

# TREE
# Laid as the requantization ECO's copy is, from the same files of ECO_REV,
# and anew when either patch changes.
$(MARKER_DIR)/stamps/src: FORCE
	$(call stamp_of,git ls-tree -r $(ECO_REV) -- $(ECO_TREE) && sha256sum $(ECO_PATCH) $(MARKER_PATCH))

$(MARKER_SRC)/.eco_key: $(MARKER_DIR)/stamps/src
	+rm -rf $(MARKER_SRC) $(MARKER_SRC).new
	+mkdir -p $(MARKER_SRC).new
	+git archive $(ECO_REV) | tar -x -C $(MARKER_SRC).new
	+patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(MARKER_SRC).new -i $(abspath $(ECO_PATCH))
	+patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(MARKER_SRC).new -i $(abspath $(MARKER_PATCH))
	+cp $< $(MARKER_SRC).new/.eco_key
	+mv $(MARKER_SRC).new $(MARKER_SRC)

eco-marker-src: $(MARKER_SRC)/.eco_key

# SYNTHESIS FOR THE EQUIVALENCE CHECK
# The flow's synthesis script runs in the copy, as for the requantization
# ECO. The metal ECO rewires spare cells at one pin and never maps this
# netlist, which serves sign-off's equivalence check alone.
# $(1) files of the copy that the stage reads, besides its prerequisites
marker_stamp = $(call stamp_of,sha256sum $(filter-out FORCE,$^) && cd $(MARKER_SRC) && sha256sum $(1))

$(MARKER_SYNTH)/stamps/synth: flow/synth.tcl FORCE | $(MARKER_SRC)/.eco_key
	$(call marker_stamp,design.json rtl/*.sv)

$(MARKER_SYNTH)/1_synth.v: $(MARKER_SYNTH)/stamps/synth
	@mkdir -p $(MARKER_SYNTH)/logs $(MARKER_SYNTH)/reports
	cd $(MARKER_SRC) && DESIGN=piu_part OUT=$(abspath $@) REPORT=$(abspath $(MARKER_SYNTH)/reports/synth_cells.rpt) \
	  yosys -c $(abspath flow/synth.tcl) 2>&1 | tee $(abspath $(MARKER_SYNTH)/logs/1_synth.log) > /dev/null

eco-marker-synth: $(MARKER_SYNTH)/1_synth.v

# BENCH UNDER THE SIGN-OFF COMMAND
eco-marker-bench: $(MARKER_SRC)/.eco_key
	cd $(MARKER_SRC) && signoff run signoff/piu.toml --only design,bench --out $(ECO_SIGNOFF)/marker_bench_piu

# The model's self-checks and the arithmetic and partition tests of the
# copy. Their builds go to a folder of their own, because a sign-off of the
# metal ECO links the flow's build folder into the copy.
eco-marker-test: $(MARKER_SRC)/.eco_key
	$(MAKE) -C $(MARKER_SRC) test-model test-arith test-part NUM_THREADS=$(NUM_THREADS) \
	  TEST_DIR=$(abspath $(MARKER_DIR))/tests

# OWN SIMULATIONS OF THE MARKED BENCH
# The copy's top-level testbench runs every test of ECO_TESTS, and its added
# bench every test of MARKER_EXTRA_TESTS, from the copy, first on the
# copy's RTL and then with the requantization ECO's piu_requant in its
# place.
MARKER_TOP_RTL = $(call eco_top_rtl,$(MARKER_SRC))
MARKER_MODELS = $(call eco_models,$(MARKER_SRC))
MARKER_BENCH_FILES = $(call eco_bench_files,$(MARKER_SRC))
MARKER_EXTRA_FILES = $(addprefix $(abspath $(MARKER_SRC))/,tb/piu_port_monitor.sv tests/extra/piu_extra_tb.sv)
MARKER_REQUANT_RTL = $(filter-out %/rtl/piu_requant.sv,$(MARKER_TOP_RTL)) $(abspath $(ECO_SRC)/rtl/piu_requant.sv)

# The case sets that each test sends, as test=set,set.
MARKER_SETS := workload_int8=workload_int8 workload_int4=workload_int4 workload_mixed=workload_mixed \
  sizes=sizes malformed=malformed stalls=random scales=scales special=special requant=requant \
  resets_core=random resets_register=random resets_both=random \
  scale_switch=scale_switch anchor_special=anchor_special anchor_density=anchor_density,switch_spacing \
  core_reset=core_reset unit_rounding=unit_rounding,unit_edges

# The top-level testbench also builds probes of its own. Those of special
# and resets_core have an infinite row scale or a NaN SCALE, so both tests
# check a defined byte whatever their sets hold.
MARKER_PROBES := special resets_core

# A test must fail on the requantization ECO's RTL when a word that it
# checks holds a defined byte. The case files show this as SPECIAL in a
# status that the test checks: bit 1 of NAME.status.hex, or of a status
# step of NAME.steps.hex. A vector that a reset drops is never checked and
# sets no SPECIAL there, so its defined bytes do not count.
# $(1) folder, $(2) tests. The tests that must fail go to $(1)/fail_tests,
# the others to $(1)/pass_tests.
define marker_lists
	@mkdir -p $(1); rm -f $(1)/fail_tests $(1)/pass_tests; touch $(1)/fail_tests $(1)/pass_tests
	@cd $(MARKER_SRC)/tests/cases && for test in $(2); do \
	  name=$${test%%:*}; \
	  sets=$$(printf '%s\n' $(MARKER_SETS) | sed -n "s/^$$name=//p" | tr , ' '); \
	  test -n "$$sets" || { echo "$$test: no case sets named"; exit 1; }; \
	  special=$$(printf '%s\n' $(MARKER_PROBES) | grep -cx "$$name"); \
	  for set in $$sets; do \
	    if [ -f $$set.status.hex ]; then values=$$(tail -n +2 $$set.status.hex); \
	    else values=$$(awk 'NR > 1 && substr($$0, 5, 2) == "01" { print substr($$0, 7) }' $$set.steps.hex); fi; \
	    test -n "$$values" || { echo "$$set: no status in the case files"; exit 1; }; \
	    for value in $$values; do special=$$((special | (0x$$value >> 1 & 1))); done; \
	  done; \
	  if [ $$special = 1 ]; then echo $$test >> $(abspath $(1))/fail_tests; else echo $$test >> $(abspath $(1))/pass_tests; fi; \
	done
	@test -s $(1)/fail_tests && test -s $(1)/pass_tests || { echo "$(1): every test on one side"; exit 1; }
	@echo "with a defined byte: $$(echo $$(cat $(1)/fail_tests)); without: $$(echo $$(cat $(1)/pass_tests))"
endef

eco-marker-sim-rtl: $(MARKER_SRC)/.eco_key
	$(call eco_build,$(MARKER_SIM)/marker_rtl,$(MARKER_TOP_RTL) $(MARKER_MODELS) $(MARKER_BENCH_FILES))
	$(call eco_run,$(MARKER_SIM)/marker_rtl,pass,$(ECO_TESTS),$(MARKER_SRC))
	$(call eco_build,$(MARKER_SIM)/marker_rtl_extra,$(MARKER_TOP_RTL) $(MARKER_MODELS) $(MARKER_EXTRA_FILES),piu_extra_tb)
	$(call eco_run,$(MARKER_SIM)/marker_rtl_extra,pass,$(MARKER_EXTRA_TESTS),$(MARKER_SRC),piu_extra_tb)

eco-marker-sim-requant-rtl: $(MARKER_SRC)/.eco_key $(ECO_SRC)/.eco_key
	$(call marker_lists,$(MARKER_SIM)/marker_requant_rtl,$(ECO_TESTS))
	$(call eco_build,$(MARKER_SIM)/marker_requant_rtl,$(MARKER_REQUANT_RTL) $(MARKER_MODELS) $(MARKER_BENCH_FILES))
	$(call eco_run,$(MARKER_SIM)/marker_requant_rtl,fail,$$(cat $(abspath $(MARKER_SIM))/marker_requant_rtl/fail_tests),$(MARKER_SRC))
	$(call eco_run,$(MARKER_SIM)/marker_requant_rtl,pass,$$(cat $(abspath $(MARKER_SIM))/marker_requant_rtl/pass_tests),$(MARKER_SRC))
	$(call marker_lists,$(MARKER_SIM)/marker_requant_rtl_extra,$(MARKER_EXTRA_TESTS))
	$(call eco_build,$(MARKER_SIM)/marker_requant_rtl_extra,$(MARKER_REQUANT_RTL) $(MARKER_MODELS) $(MARKER_EXTRA_FILES),piu_extra_tb)
	$(call eco_run,$(MARKER_SIM)/marker_requant_rtl_extra,fail,$$(cat $(abspath $(MARKER_SIM))/marker_requant_rtl_extra/fail_tests),$(MARKER_SRC),piu_extra_tb)
	$(call eco_run,$(MARKER_SIM)/marker_requant_rtl_extra,pass,$$(cat $(abspath $(MARKER_SIM))/marker_requant_rtl_extra/pass_tests),$(MARKER_SRC),piu_extra_tb)

# The marked bench passes under sign-off and on the copy's RTL, and on the
# requantization ECO's RTL fails exactly the tests that check a defined
# byte.
eco-check-marker: eco-marker-bench eco-marker-sim-rtl eco-marker-sim-requant-rtl

eco-checks: eco-check eco-check-marker
