# FLAT TIMING
# Included by the Makefile. Both levels' routed netlists and SPEF are timed
# together in sta, one session for each mode and corner, two at a time.

FLAT_DESIGN ?= piu
FLAT_ECO ?=
FLAT_DIR := build/flat$(if $(FLAT_ECO),/$(FLAT_ECO))
FLAT_PART_DIR ?= build/piu_part$(if $(FLAT_ECO),_$(FLAT_ECO))
FLAT_TOP_DIR ?= build/piu
FLAT_MODES := func shift
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CORNERS),$(mode)-$(corner)))
FLAT_SESSION_DIRS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(FLAT_DESIGN)_$(subst -,_,$(session)))
FLAT_SUMMARY := $(FLAT_DIR)/$(if $(filter piu,$(FLAT_DESIGN)),summary.txt,summary_$(FLAT_DESIGN).txt)
FLAT_ENV := FLAT_DESIGN=$(FLAT_DESIGN) FLAT_OUT=$(FLAT_DIR) FLAT_PART_DIR=$(FLAT_PART_DIR) \
  FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_THREADS=1

.PHONY: flat-timing flat-timing-metal flat-timing-bad

# The summary is written even when a session fails, and the target fails
# after it.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	rm -rf $(FLAT_SUMMARY) $(FLAT_SESSION_DIRS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j2 -k $(addprefix flat-session-,$(FLAT_SESSIONS)); sessions=$$?; \
	  $(FLAT_ENV) FLAT_STEP=summary FLAT_SUMMARY=$(FLAT_SUMMARY) sta -no_init -exit scripts/flat_timing.tcl; summary=$$?; \
	  test $$sessions -eq 0 && test $$summary -eq 0

# ECO PARTITIONS
# FLAT_ECO=eco or FLAT_ECO=metal_eco times that ECO's partition build
# (build/piu_part_eco or build/piu_part_metal_eco) in the signed-off top,
# with the sessions and summary in build/flat/eco or build/flat/metal_eco.
flat-timing-metal:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing FLAT_ECO=metal_eco

# A session that has not finished after an hour is stopped, and the summary
# then finds no result for it.
flat-session-%:
	rm -rf $(FLAT_DIR)/$(FLAT_DESIGN)_$(subst -,_,$*)
	mkdir -p $(FLAT_DIR)/$(FLAT_DESIGN)_$(subst -,_,$*)
	$(FLAT_ENV) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  timeout 3600 sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(FLAT_DESIGN)_$(subst -,_,$*)/flat.log 2>&1 \
	  || { tail -n 3 $(FLAT_DIR)/$(FLAT_DESIGN)_$(subst -,_,$*)/flat.log; exit 1; }
	@tail -n 1 $(FLAT_DIR)/$(FLAT_DESIGN)_$(subst -,_,$*)/flat.log

# BAD INPUTS
# Each case spoils one input of the partition's own check and must fail with
# its own message.
FLAT_BAD := $(FLAT_DIR)/bad
FLAT_PART_NETLIST := $(abspath $(FLAT_PART_DIR)/6_final.v)
FLAT_PART_SPEF := $(abspath $(FLAT_PART_DIR)/6_final_ss.spef)

define flat_expect_failure
	if $(3) FLAT_DESIGN=piu_part FLAT_MODE=func FLAT_CORNER=ss FLAT_OUT=$(FLAT_BAD)/$(1) FLAT_THREADS=1 \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_BAD)/$(1).log 2>&1; then \
	  echo "$(1): passed on a bad input"; exit 1; fi
	grep -q "$(2)" $(FLAT_BAD)/$(1).log || { echo "$(1): failed without '$(2)'"; tail -n 3 $(FLAT_BAD)/$(1).log; exit 1; }
	@echo "$(1): failed as expected"; grep "FLAT TIMING ERROR" $(FLAT_BAD)/$(1).log | cut -c 1-160
endef

flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/no_spef $(FLAT_BAD)/cut_spef $(FLAT_BAD)/unknown_cell

	ln -s $(FLAT_PART_NETLIST) $(FLAT_BAD)/no_spef/6_final.v
	$(call flat_expect_failure,no_spef,missing input .*6_final_ss.spef,FLAT_PART_DIR=$(FLAT_BAD)/no_spef)

# The thousandth net of the SPEF is dropped.
	ln -s $(FLAT_PART_NETLIST) $(FLAT_BAD)/cut_spef/6_final.v
	awk '/^\*D_NET / { nets++ } nets == 1000 && !done { if (!cut) print "dropped net " $$2 > "/dev/stderr"; cut = 1 } \
	  !cut { print } cut && !done && /^\*END/ { done = 1; cut = 0 }' $(FLAT_PART_SPEF) > $(FLAT_BAD)/cut_spef/6_final_ss.spef
	$(call flat_expect_failure,cut_spef,loaded nets without parasitics,FLAT_PART_DIR=$(FLAT_BAD)/cut_spef)

# The first cell with connections is renamed to one that no library has.
	sed -E '0,/^ [A-Za-z0-9]+_ASAP7_75t_[RL] ([^ ]+ +\(\.)/s// UNKNOWN_CELL \1/' $(FLAT_PART_NETLIST) > $(FLAT_BAD)/unknown_cell/6_final.v
	ln -s $(FLAT_PART_SPEF) $(FLAT_BAD)/unknown_cell/6_final_ss.spef
	$(call flat_expect_failure,unknown_cell,has no timing view,FLAT_PART_DIR=$(FLAT_BAD)/unknown_cell)

	{ cat constraints/piu_part.sdc; echo 'set_load 2 [get_ports no_such_port]'; } > $(FLAT_BAD)/unknown_port.sdc
	$(call flat_expect_failure,unknown_port,names objects that do not exist,FLAT_PART_DIR=$(FLAT_PART_DIR) FLAT_SDC=$(FLAT_BAD)/unknown_port.sdc)
