# HAND-OFF
# Included after the Makefile. The views of both levels are taken from the
# signed-off builds and written into one folder, and those of the metal ECO's
# partition with the same top into another. Nothing here rebuilds a
# database: the sources are found by name and hashed, not made.

# The Makefile includes this file, so a command line that names it again
# with -f reads it twice. The second reading is skipped, since it would only
# redefine every rule.
ifndef handoff_included
handoff_included := 1

HANDOFF_PART_DIR ?= build/piu_part_eco
HANDOFF_TOP_DIR ?= build/piu
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_METAL_PART_DIR ?= build/piu_part_metal_eco
HANDOFF_METAL_DIR ?= build/handoff_metal_eco
HANDOFF_MODES := func shift

# The top's GDS holds a copy of the partition's layout. The top's own build
# merges the partition beside it, and the ECO merges its new partition into
# a top GDS under its own folder, so the GDS is taken from where the handed
# partition was merged.
handoff_sibling := $(abspath $(dir $(abspath $(HANDOFF_TOP_DIR)))piu_part)
HANDOFF_TOP_GDS ?= $(if $(filter $(handoff_sibling),$(abspath $(HANDOFF_PART_DIR))),$(HANDOFF_TOP_DIR)/6_final.gds,$(HANDOFF_PART_DIR)/piu/6_final.gds)

handoff_part := $(HANDOFF_DIR)/piu_part
handoff_top := $(HANDOFF_DIR)/piu
handoff_env = FLOW_HOME=$(FLOW_HOME) NUM_THREADS=$(NUM_THREADS)

# SOURCES
handoff_sources_piu_part := $(addprefix $(HANDOFF_PART_DIR)/,6_final.odb 6_final.gds 6_final.v piu_part.lef \
  $(foreach corner,$(CORNERS),piu_part_$(corner).lib 6_final_$(corner).spef))
handoff_sources_piu := $(addprefix $(HANDOFF_TOP_DIR)/,6_final.odb 6_final.v $(foreach corner,$(CORNERS),6_final_$(corner).spef)) \
  $(HANDOFF_TOP_GDS)

# A stamp holds the hash of a level's sources and is rewritten only when it
# changes, so a new source date alone remakes nothing.
define handoff_stamp
	@mkdir -p $(@D)
	@missing=0; for file in $(1); do \
	  if [ ! -f $$file ]; then echo "handoff: missing input $$file" >&2; missing=1; fi; \
	done; test $$missing = 0
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): sources changed"; fi
endef

$(HANDOFF_WORK)/stamps/piu_part: FORCE
	$(call handoff_stamp,$(handoff_sources_piu_part))

$(HANDOFF_WORK)/stamps/piu: FORCE
	$(call handoff_stamp,$(handoff_sources_piu))

# COPIES
# $(1) hand-off file, $(2) source, $(3) level
define handoff_copy
$(1): $(HANDOFF_WORK)/stamps/$(3)
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(eval $(call handoff_copy,$(handoff_part)/piu_part.gds,$(HANDOFF_PART_DIR)/6_final.gds,piu_part))
$(eval $(call handoff_copy,$(handoff_part)/piu_part.lef,$(HANDOFF_PART_DIR)/piu_part.lef,piu_part))
$(eval $(call handoff_copy,$(handoff_part)/piu_part.v,$(HANDOFF_PART_DIR)/6_final.v,piu_part))
$(eval $(call handoff_copy,$(handoff_top)/piu.gds,$(HANDOFF_TOP_GDS),piu))
$(eval $(call handoff_copy,$(handoff_top)/piu.v,$(HANDOFF_TOP_DIR)/6_final.v,piu))
$(foreach corner,$(CORNERS), \
  $(eval $(call handoff_copy,$(handoff_part)/piu_part_$(corner).spef,$(HANDOFF_PART_DIR)/6_final_$(corner).spef,piu_part)) \
  $(eval $(call handoff_copy,$(handoff_top)/piu_$(corner).spef,$(HANDOFF_TOP_DIR)/6_final_$(corner).spef,piu)))

# SESSIONS
# The top is read with the partition's views from the hand-off folder, so
# its own views and constraints are made against the partition handed over.
handoff_scripts := $(LIBRARY) flow/handoff/setup.tcl
handoff_view_scripts := flow/handoff/views.tcl flow/handoff/figures.tcl flow/handoff/latency.tcl
handoff_session_piu_part = $(handoff_env) DESIGN=piu_part BUILD_DIR=$(HANDOFF_WORK)/piu_part \
  HANDOFF_SOURCE=$(HANDOFF_PART_DIR) HANDOFF_PART_DIR=$(HANDOFF_PART_DIR) HANDOFF_LEVEL_DIR=$(handoff_part)
handoff_session_piu = $(handoff_env) DESIGN=piu BUILD_DIR=$(HANDOFF_WORK)/piu \
  HANDOFF_SOURCE=$(HANDOFF_TOP_DIR) HANDOFF_PART_DIR=$(handoff_part) HANDOFF_LEVEL_DIR=$(handoff_top)
handoff_part_views := $(handoff_part)/piu_part.lef $(foreach corner,$(CORNERS),$(handoff_part)/piu_part_$(corner).lib)
handoff_level_inputs_piu_part :=
handoff_level_inputs_piu := $(handoff_part_views)

# Top abstract, one session for the LEF and one for each corner's Liberty
$(handoff_top)/piu.lef: $(HANDOFF_WORK)/stamps/piu $(handoff_scripts) $(handoff_view_scripts) flow/piu/setup.tcl \
    $(handoff_part_views)
	@mkdir -p $(HANDOFF_WORK)/logs
	$(handoff_session_piu) SIGNOFF_MODE=func VIEW=lef $(OPENROAD) flow/handoff/views.tcl > $(HANDOFF_WORK)/logs/piu_lef.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/logs/piu_lef.log; exit 1; }

# Each Liberty session also writes the clock latency that it measured and
# set as the view's clock tree paths.
$(handoff_top)/piu_%.lib $(HANDOFF_WORK)/piu/clock_latency_%.rpt: $(HANDOFF_WORK)/stamps/piu $(handoff_scripts) \
    $(handoff_view_scripts) flow/piu/setup.tcl constraints/piu.sdc $(handoff_part_views)
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/piu
	$(handoff_session_piu) SIGNOFF_MODE=func VIEW=$* HANDOFF_LATENCY=$(HANDOFF_WORK)/piu/clock_latency_$*.rpt \
	  $(OPENROAD) flow/handoff/views.tcl > $(HANDOFF_WORK)/logs/piu_$*.log 2>&1 \
	  || { rm -f $(handoff_top)/piu_$*.lib; tail -n 5 $(HANDOFF_WORK)/logs/piu_$*.log; exit 1; }

# Partition Liberty, the build's view with the clock tree paths set as the
# top's are
$(handoff_part)/piu_part_%.lib $(HANDOFF_WORK)/piu_part/clock_latency_%.rpt: $(HANDOFF_WORK)/stamps/piu_part \
    $(handoff_scripts) $(handoff_view_scripts) flow/piu_part/setup.tcl constraints/piu_part.sdc
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/piu_part
	$(handoff_session_piu_part) SIGNOFF_MODE=func VIEW=$* HANDOFF_VIEW_SOURCE=$(HANDOFF_PART_DIR)/piu_part_$*.lib \
	  HANDOFF_LATENCY=$(HANDOFF_WORK)/piu_part/clock_latency_$*.rpt \
	  $(OPENROAD) flow/handoff/views.tcl > $(HANDOFF_WORK)/logs/piu_part_$*.log 2>&1 \
	  || { rm -f $(handoff_part)/piu_part_$*.lib; tail -n 5 $(HANDOFF_WORK)/logs/piu_part_$*.log; exit 1; }

# Each view's clock tree paths are read back in plain sta and must match
# the measured latency within 1 ps, with no minimum above its maximum.
# $(1) level, $(2) corner, $(3) view, $(4) report
define handoff_clock_check
	@mkdir -p $(HANDOFF_WORK)/logs
	@rm -f $(4)
	DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_VIEW=$(3) HANDOFF_LATENCY=$(HANDOFF_WORK)/$(1)/clock_latency_$(2).rpt \
	  HANDOFF_REPORT=$(4) sta -no_init -exit -threads $(NUM_THREADS) flow/handoff/clock_check.tcl \
	  > $(HANDOFF_WORK)/logs/$(notdir $(basename $(4))).log 2>&1 \
	  || { cat $(4) 2>/dev/null || tail -n 5 $(HANDOFF_WORK)/logs/$(notdir $(basename $(4))).log; exit 1; }
	@grep -E "largest difference|RESULT" $(4)
endef

define handoff_clock
$(HANDOFF_WORK)/$(1)_$(2)_clock_check.rpt: $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_WORK)/$(1)/clock_latency_$(2).rpt \
    flow/handoff/clock_check.tcl flow/handoff/latency.tcl flow/handoff/figures.tcl
	$$(call handoff_clock_check,$(1),$(2),$$<,$$@)
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_clock,$(level),$(corner)))))

# Pins by edge and layer
# $(1) level
define handoff_pins
$(HANDOFF_DIR)/$(1)/$(1)_pins.txt: $(HANDOFF_WORK)/stamps/$(1) $(handoff_scripts) flow/handoff/pins.tcl \
    flow/$(1)/setup.tcl $$(handoff_level_inputs_$(1))
	@mkdir -p $(HANDOFF_WORK)/logs
	$$(handoff_session_$(1)) SIGNOFF_MODE=func $(OPENROAD) flow/handoff/pins.tcl > $(HANDOFF_WORK)/logs/$(1)_pins.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/logs/$(1)_pins.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_pins,$(level))))

# Constraints written with every value resolved, and read back in plain
# sta from the hand-off folder alone. The check fails unless every figure
# of the written file matches the project SDC's.
# $(1) level, $(2) mode
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_WORK)/stamps/$(1) $(handoff_scripts) flow/handoff/sdc.tcl \
    flow/handoff/figures.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $$(handoff_level_inputs_$(1))
	@mkdir -p $(HANDOFF_WORK)/logs
	$$(handoff_session_$(1)) SIGNOFF_MODE=$(2) HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)_$(2)_project.figures \
	  HANDOFF_LIBRARIES=$(HANDOFF_WORK)/$(1)_$(2)_libraries.txt \
	  $(OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/logs/$(1)_$(2)_sdc.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/logs/$(1)_$(2)_sdc.log; exit 1; }

$(HANDOFF_WORK)/$(1)_$(2)_check.rpt: $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc flow/handoff/read_sdc.tcl flow/handoff/figures.tcl \
    $(HANDOFF_DIR)/$(1)/$(1).v $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) $$(handoff_level_inputs_$(1))
	$$(call handoff_read_sdc,$(1),$(2),$$<,$$@)
endef

# $(1) level, $(2) mode, $(3) SDC, $(4) report
define handoff_read_sdc
	@mkdir -p $(HANDOFF_WORK)/logs
	env -u SIGNOFF_MODE DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_LEVEL_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_SDC=$(3) \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)_$(2)_project.figures HANDOFF_LIBRARIES=$(HANDOFF_WORK)/$(1)_$(2)_libraries.txt \
	  HANDOFF_REPORT=$(4) sta -no_init -exit -threads $(NUM_THREADS) flow/handoff/read_sdc.tcl \
	  > $(HANDOFF_WORK)/logs/$(notdir $(basename $(4))).log 2>&1 \
	  || { grep -A 30 "^$(1), $(2):" $(4) 2>/dev/null || tail -n 5 $(HANDOFF_WORK)/logs/$(notdir $(basename $(4))).log; exit 1; }
	@grep -E "largest difference|RESULT" $(4)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# CONTENTS
# $(1) level
handoff_files_of = $(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v \
  $(HANDOFF_DIR)/$(1)/$(1)_pins.txt \
  $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc)
handoff_files := $(foreach level,$(LEVELS),$(call handoff_files_of,$(level)))
handoff_checks := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)_$(mode)_check.rpt)) \
  $(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(HANDOFF_WORK)/$(level)_$(corner)_clock_check.rpt))

# The list is written on every run. A file in the folder that the hand-off
# does not make is left from an earlier run, and stops it.
$(HANDOFF_DIR)/CONTENTS.txt: $(handoff_files) $(handoff_checks) FORCE
	@cd $(HANDOFF_DIR) && find . -type f ! -name CONTENTS.txt | sed 's|^\./||' | sort > $(abspath $(HANDOFF_WORK))/found.txt
	@printf '%s\n' $(patsubst $(HANDOFF_DIR)/%,%,$(handoff_files)) | sort > $(HANDOFF_WORK)/expected.txt
	@if ! cmp -s $(HANDOFF_WORK)/expected.txt $(HANDOFF_WORK)/found.txt; then \
	  echo "handoff: $(HANDOFF_DIR) holds other files than the hand-off:" >&2; \
	  diff $(HANDOFF_WORK)/expected.txt $(HANDOFF_WORK)/found.txt | grep '^[<>]' >&2; exit 1; fi
	{ echo "PIU hand-off, written by make handoff from commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- constraints || echo ', constraints modified')"; \
	  echo "partition from $(abspath $(HANDOFF_PART_DIR)), top from $(abspath $(HANDOFF_TOP_DIR)), top GDS $(abspath $(HANDOFF_TOP_GDS))"; \
	  echo; printf '%12s  %-64s  %s\n' bytes sha256 file; \
	  cd $(HANDOFF_DIR) && while read -r file; do \
	    printf '%12d  %s  %s\n' "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -d ' ' -f 1)" "$$file"; \
	  done < $(abspath $(HANDOFF_WORK))/found.txt; } > $@.new
	mv $@.new $@
	@cat $@

.PHONY: handoff handoff-metal handoff-bad
handoff: $(HANDOFF_DIR)/CONTENTS.txt $(if $(HANDOFF_METAL_DIR),handoff-metal)

# METAL ECO
# The metal ECO's partition is handed off by the same rules in a make of its
# own, with its own work folder and stamps, against the same top. The top's
# GDS is the one that the ECO merged its partition into. An empty
# HANDOFF_METAL_DIR leaves this hand-off out.
handoff-metal:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory handoff HANDOFF_METAL_DIR= \
	  HANDOFF_PART_DIR=$(HANDOFF_METAL_PART_DIR) HANDOFF_DIR=$(HANDOFF_METAL_DIR) HANDOFF_WORK=$(HANDOFF_METAL_DIR)_work \
	  HANDOFF_TOP_GDS=$(HANDOFF_METAL_PART_DIR)/piu/6_final.gds

# BAD INPUTS
# Each case spoils one input of the partition's func check, which must then
# fail with its own message.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

define handoff_expect_failure
	if $(1) > $(HANDOFF_BAD)/$(2).out 2>&1; then echo "$(2): passed on a bad input"; exit 1; fi
	grep -q "$(3)" $(HANDOFF_BAD)/$(2).out $(HANDOFF_BAD)/$(2).rpt 2>/dev/null \
	  || { echo "$(2): failed without '$(3)'"; tail -n 5 $(HANDOFF_BAD)/$(2).out; exit 1; }
	@echo "$(2): failed as expected"
endef

handoff-bad: $(handoff_part)/piu_part_func.sdc $(handoff_part)/piu_part.v \
    $(foreach corner,$(CORNERS),$(handoff_part)/piu_part_$(corner).spef) \
    $(handoff_part)/piu_part_ss.lib $(HANDOFF_WORK)/piu_part/clock_latency_ss.rpt
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/empty

	$(call handoff_expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f flow/handoff.mk --no-print-directory handoff \
	  HANDOFF_METAL_DIR= HANDOFF_PART_DIR=$(HANDOFF_BAD)/empty HANDOFF_DIR=$(HANDOFF_BAD)/out HANDOFF_WORK=$(HANDOFF_BAD)/out_work,missing_input,handoff: missing input $(HANDOFF_BAD)/empty/6_final.odb)

	$(call handoff_expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f flow/handoff.mk --no-print-directory \
	  handoff-read-bad HANDOFF_BAD_SDC=constraints/piu_part.sdc HANDOFF_BAD_CASE=project_sdc,project_sdc,depends on the sign-off installation)

# The first output's func budget of 500 ps becomes 480 ps.
	awk '/^set_output_delay 500.000 .* -max / && !done { sub(/^set_output_delay 500.000/, "set_output_delay 480.000"); done = 1 } { print }' \
	  $(handoff_part)/piu_part_func.sdc > $(HANDOFF_BAD)/budget.sdc
	$(call handoff_expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f flow/handoff.mk --no-print-directory \
	  handoff-read-bad HANDOFF_BAD_SDC=$(HANDOFF_BAD)/budget.sdc HANDOFF_BAD_CASE=budget,budget,to_port .* project .* written)

# Both output delays of res_valid are dropped, which leaves the worst slack
# as it was.
	grep -v '^set_output_delay .*\[get_ports {res_valid}\]' $(handoff_part)/piu_part_func.sdc > $(HANDOFF_BAD)/dropped.sdc
	$(call handoff_expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f flow/handoff.mk --no-print-directory \
	  handoff-read-bad HANDOFF_BAD_SDC=$(HANDOFF_BAD)/dropped.sdc HANDOFF_BAD_CASE=dropped,dropped,res_valid: project .* written none)

# The partition's SS model as write_timing_model wrote it, without the
# derates in its clock tree paths.
	$(call handoff_expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f flow/handoff.mk --no-print-directory \
	  handoff-clock-bad HANDOFF_BAD_VIEW=$(HANDOFF_PART_DIR)/piu_part_ss.model.lib HANDOFF_BAD_CASE=model,model,clk rise max: view .* measured)

# The minimum rising clock tree path becomes 999 ps, above the maximum.
	awk '/min_clock_tree_path/ { tree = 1 } tree && /values\(/ && !done { sub(/values\("[^"]*"\)/, "values(\"999.00000\")"); done = 1 } { print }' \
	  $(handoff_part)/piu_part_ss.lib > $(HANDOFF_BAD)/raised_minimum.lib
	$(call handoff_expect_failure,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -f flow/handoff.mk --no-print-directory \
	  handoff-clock-bad HANDOFF_BAD_VIEW=$(HANDOFF_BAD)/raised_minimum.lib HANDOFF_BAD_CASE=raised_minimum,raised_minimum,clk rise: minimum 999.000 ps above maximum)

.PHONY: handoff-read-bad handoff-clock-bad
handoff-read-bad:
	$(call handoff_read_sdc,piu_part,func,$(HANDOFF_BAD_SDC),$(HANDOFF_BAD)/$(HANDOFF_BAD_CASE).rpt)

handoff-clock-bad:
	$(call handoff_clock_check,piu_part,ss,$(HANDOFF_BAD_VIEW),$(HANDOFF_BAD)/$(HANDOFF_BAD_CASE).rpt)

endif
