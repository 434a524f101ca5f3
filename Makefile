DESIGN ?= piu_part
NUM_THREADS ?= 4
ABSTRACT_SOURCE ?= 6_final
CHECK_STAGE ?= 3_place

export FLOW_HOME ?= /opt/orfs/flow
export NUM_THREADS
export TMPDIR ?= /tmp
export QT_QPA_PLATFORM = offscreen

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)

# A detailed route of either level, or the ECO's, takes 17 to 20 GB, so the
# stages that run one take this lock and never run side by side under
# make -j, while the other stages go on beside them.
ROUTE_LOCK := flock build/.route.lock
LEVELS := piu_part piu
CORNERS := ss tt ff

# A stage reruns when the content of its inputs changes. Its stamp holds a
# hash of them and is rewritten only when that hash differs, so make sees a
# new date only then. Stamps are made under make -n too (the + lines), so
# that make -n lists only the stages whose inputs changed, and a stage that
# make -n saw with an edited input reruns even once the edit is undone.
# stamp_of takes the command that lists the content, and stamp hashes the
# prerequisites.
define stamp_of
	+@mkdir -p $(@D)
	+@{ $(1); } | sha256sum > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef
stamp = $(call stamp_of,sha256sum $(filter-out FORCE,$^))

# The build folder may be a link to a cache that does not exist yet.
$(shell test ! -L build || mkdir -p "$$(readlink build)")

# STAGE INPUTS
RTL := design.json $(wildcard rtl/*.sv)
LIBRARY := flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/eco.tcl
PARTITION_VIEWS := build/piu_part/piu_part.lef $(foreach corner,$(CORNERS),build/piu_part/piu_part_$(corner).lib)

level_inputs_piu_part :=
PARTITION_LATENCY := $(foreach corner,$(CORNERS),build/piu_part/reports/clock_latency_$(corner).rpt)
level_inputs_piu := $(PARTITION_VIEWS) $(PARTITION_LATENCY)
final_inputs_piu := build/piu_part/reports/power_total.rpt
gds_inputs_piu := build/piu_part/6_final.gds
gds_lefs_piu_part := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_64x256.lef fakeram_32x46.lef)
gds_lefs_piu := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef build/piu_part/piu_part.lef

build/piu_part/reports/power_total.rpt: build/piu_part/6_final.odb

# Each view's session also writes the partition's clock latency at its corner.
build/piu_part/reports/clock_latency_%.rpt: build/piu_part/piu_part_%.lib ;

# LEVEL RULES
define level_rules
build/$(1)/stamps/synth: $(RTL) flow/synth.tcl FORCE
	$$(stamp)

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs build/$(1)/reports
	DESIGN=$(1) OUT=$$@ REPORT=build/$(1)/reports/synth_cells.rpt \
	  yosys -c flow/synth.tcl 2>&1 | tee build/$(1)/logs/1_synth.log > /dev/null

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v $(LIBRARY) flow/lib/scan.tcl flow/stages/floorplan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1).sdc $$(level_inputs_$(1)) FORCE
	$$(stamp)

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	@mkdir -p build/$(1)/logs
	DESIGN=$(1) BUILD_DIR=build/$(1) $(OPENROAD) flow/stages/floorplan.tcl 2>&1 | tee build/$(1)/logs/2_floorplan.log

build/$(1)/stamps/global_place: build/$(1)/2_floorplan.odb $(LIBRARY) flow/lib/scan.tcl flow/stages/global_place.tcl \
    flow/$(1)/setup.tcl flow/$(1)/eco.tcl constraints/$(1).sdc $$(level_inputs_$(1)) FORCE
	$$(stamp)

build/$(1)/3_1_place_gp.odb: build/$(1)/stamps/global_place
	DESIGN=$(1) BUILD_DIR=build/$(1) $(OPENROAD) flow/stages/global_place.tcl 2>&1 | tee build/$(1)/logs/3_1_place_gp.log

build/$(1)/stamps/place: build/$(1)/3_1_place_gp.odb $(LIBRARY) flow/lib/reports.tcl flow/stages/place.tcl \
    flow/$(1)/setup.tcl constraints/$(1).sdc $$(level_inputs_$(1)) FORCE
	$$(stamp)

build/$(1)/3_place.odb: build/$(1)/stamps/place
	DESIGN=$(1) BUILD_DIR=build/$(1) $(OPENROAD) flow/stages/place.tcl 2>&1 | tee build/$(1)/logs/3_place.log

build/$(1)/stamps/cts: build/$(1)/3_place.odb $(LIBRARY) flow/lib/reports.tcl flow/lib/timing.tcl flow/lib/scan.tcl flow/stages/cts.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc $$(level_inputs_$(1)) FORCE
	$$(stamp)

build/$(1)/4_cts.odb: build/$(1)/stamps/cts
	DESIGN=$(1) BUILD_DIR=build/$(1) $(OPENROAD) flow/stages/cts.tcl 2>&1 | tee build/$(1)/logs/4_cts.log

build/$(1)/stamps/global_route: build/$(1)/4_cts.odb $(LIBRARY) flow/lib/reports.tcl flow/lib/timing.tcl \
    flow/stages/global_route.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc $$(level_inputs_$(1)) FORCE
	$$(stamp)

build/$(1)/5_1_grt.odb: build/$(1)/stamps/global_route
	DESIGN=$(1) BUILD_DIR=build/$(1) $(OPENROAD) flow/stages/global_route.tcl 2>&1 | tee build/$(1)/logs/5_1_grt.log

build/$(1)/stamps/detail_route: build/$(1)/5_1_grt.odb flow/lib/setup.tcl flow/stages/detail_route.tcl \
    flow/$(1)/setup.tcl $$(level_inputs_$(1)) FORCE
	$$(stamp)

build/$(1)/5_2_route.odb: build/$(1)/stamps/detail_route
	DESIGN=$(1) BUILD_DIR=build/$(1) $(ROUTE_LOCK) $(OPENROAD) flow/stages/detail_route.tcl 2>&1 | tee build/$(1)/logs/5_2_route.log

build/$(1)/stamps/route_eco: build/$(1)/5_2_route.odb $(LIBRARY) flow/lib/timing.tcl flow/stages/route_eco.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl flow/$(1)/route_eco.tcl constraints/$(1).sdc \
    $$(level_inputs_$(1)) FORCE
	$$(stamp)

build/$(1)/5_3_eco.odb: build/$(1)/stamps/route_eco
	DESIGN=$(1) BUILD_DIR=build/$(1) $(ROUTE_LOCK) $(OPENROAD) flow/stages/route_eco.tcl 2>&1 | tee build/$(1)/logs/5_3_eco.log

build/$(1)/stamps/route_markers: build/$(1)/5_3_eco.odb flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/eco.tcl \
    flow/stages/route_markers.tcl flow/$(1)/setup.tcl FORCE
	$$(stamp)

build/$(1)/5_4_markers.odb: build/$(1)/stamps/route_markers
	DESIGN=$(1) BUILD_DIR=build/$(1) $(ROUTE_LOCK) $(OPENROAD) flow/stages/route_markers.tcl 2>&1 | tee build/$(1)/logs/5_4_markers.log

build/$(1)/stamps/final: build/$(1)/5_4_markers.odb $(LIBRARY) flow/lib/reports.tcl flow/lib/timing.tcl \
    flow/stages/final.tcl flow/$(1)/setup.tcl flow/$(1)/power.tcl constraints/$(1).sdc $$(level_inputs_$(1)) \
    $$(final_inputs_$(1)) FORCE
	$$(stamp)

build/$(1)/6_final.odb: build/$(1)/stamps/final
	DESIGN=$(1) BUILD_DIR=build/$(1) $(OPENROAD) flow/stages/final.tcl 2>&1 | tee build/$(1)/logs/6_final.log

build/$(1)/6_final.def build/$(1)/6_final.v: build/$(1)/6_final.odb

build/$(1)/6_final.gds: build/$(1)/6_final.odb scripts/stream_gds.sh $$(gds_inputs_$(1))
	MACRO_LEFS="$$(gds_lefs_$(1))" scripts/stream_gds.sh $(1) build/$(1) $$(gds_inputs_$(1)) \
	  2>&1 | tee build/$(1)/logs/6_gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION ABSTRACT
# The LEF and each corner's Liberty come from sessions of their own, since
# a session with several corners gives every view the slow clock-to-output.
ABSTRACT_SCRIPTS := flow/stages/abstract.tcl flow/handoff/figures.tcl flow/handoff/latency.tcl
ABSTRACT_PARASITICS := $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(foreach corner,$(CORNERS),build/piu_part/6_final_$(corner).spef))

$(foreach corner,$(CORNERS),build/piu_part/6_final_$(corner).spef): build/piu_part/6_final.odb ;

build/piu_part/stamps/abstract: build/piu_part/$(ABSTRACT_SOURCE).odb $(ABSTRACT_PARASITICS) $(LIBRARY) $(ABSTRACT_SCRIPTS) \
    flow/piu_part/setup.tcl constraints/piu_part.sdc FORCE
	$(stamp)

build/piu_part/piu_part.lef: build/piu_part/stamps/abstract
	DESIGN=piu_part BUILD_DIR=build/piu_part ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW=lef \
	  $(OPENROAD) flow/stages/abstract.tcl 2>&1 | tee build/piu_part/logs/abstract_lef.log

build/piu_part/piu_part_%.lib: build/piu_part/stamps/abstract
	DESIGN=piu_part BUILD_DIR=build/piu_part ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW=$* \
	  $(OPENROAD) flow/stages/abstract.tcl 2>&1 | tee build/piu_part/logs/abstract_$*.log

# TARGETS
.PHONY: synth floorplan global-place place cts global-route route route-eco final gds abstract ci-flow check-floorplan early-piu_part early-piu ci FORCE

synth: build/$(DESIGN)/1_synth.v
floorplan: build/$(DESIGN)/2_floorplan.odb
global-place: build/$(DESIGN)/3_1_place_gp.odb
place: build/$(DESIGN)/3_place.odb
cts: build/$(DESIGN)/4_cts.odb
global-route: build/$(DESIGN)/5_1_grt.odb
route: build/$(DESIGN)/5_2_route.odb
route-eco: build/$(DESIGN)/5_3_eco.odb
final: build/$(DESIGN)/6_final.odb
gds: build/$(DESIGN)/6_final.gds
abstract: $(PARTITION_VIEWS)

# The flow through global placement of the partition, held to its
# constraints, macros and supplies.
ci-flow: build/piu_part/3_1_place_gp.odb
	DESIGN=piu_part BUILD_DIR=build/piu_part CHECK_STAGE=3_1_place_gp \
	  $(OPENROAD) flow/stages/check.tcl 2>&1 | tee build/piu_part/logs/ci_flow.log

check-floorplan: build/$(DESIGN)/$(CHECK_STAGE).odb
	DESIGN=$(DESIGN) BUILD_DIR=build/$(DESIGN) CHECK_STAGE=$(CHECK_STAGE) \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/$(DESIGN)/logs/check_floorplan_$(CHECK_STAGE).log

# EARLY SIGN-OFF
# Constraints and taps of the placed partition, and the top's constraints on
# its synthesized netlist.
early-piu_part: build/piu_part/3_1_place_gp.odb
	signoff run signoff/piu_part.toml --early $< --out build/signoff/early_piu_part

early-piu: build/piu/1_synth.v
	signoff run signoff/piu.toml --early $< --out build/signoff/early_piu

# The continuous-integration run: the project's tests, the bench under the
# sign-off command, the partition through global placement with its checks,
# and the early sign-off of both levels.
ci: test ci-flow
	$(MAKE) check-floorplan DESIGN=piu_part CHECK_STAGE=3_1_place_gp
	$(MAKE) early-piu_part early-piu

# SIGN-OFF
# Both levels from the committed files to GDS, the sign-off command on each,
# the project's own checks of the final layout, the requantization ECO on
# the routed partition and the metal ECO on that, each with its own
# sign-off at both levels, and both ECOs' bench checks. It runs for hours
# and stays out of CI. With -k every check runs past a failing
# one. RECORD=1 renews runs/signoff.csv from the full runs.
SIGNOFF_FLAGS := $(if $(RECORD),--record,)
OWN_CHECKS := check-final-piu_part check-final-piu check-slvt-piu_part check-slvt-piu \
  check-scan-piu_part check-scan-piu check-xprop flat-timing test-depth

.PHONY: signoff signoff-piu_part signoff-piu own-checks check-final-piu_part check-final-piu

# Each level's exit status is kept in build/signoff/LEVEL.rc, so that the
# top is judged even when the partition is not PASS; the target fails at the
# end unless both levels and every own check passed.
signoff: signoff-piu_part signoff-piu own-checks signoff-eco signoff-metal-eco metal-checks eco-checks
	@for level in $(LEVELS) piu_part_eco piu_eco piu_part_metal_eco piu_metal_eco; do \
	  rc=$$(cat build/signoff/$$level.rc 2>/dev/null || echo missing); \
	  echo "signoff $$level: exit status $$rc"; test "$$rc" = 0 || failed=1; \
	done; test -z "$$failed"

signoff-piu_part: build/piu_part/6_final.gds
	@mkdir -p build/signoff; rm -f build/signoff/piu_part.rc
	signoff run signoff/piu_part.toml --out build/signoff/piu_part $(SIGNOFF_FLAGS); echo $$? > build/signoff/piu_part.rc

# The top's run reads the partition's verdict, so the partition goes first.
signoff-piu: build/piu/6_final.gds signoff-piu_part
	@mkdir -p build/signoff; rm -f build/signoff/piu.rc
	signoff run signoff/piu.toml --out build/signoff/piu $(SIGNOFF_FLAGS); echo $$? > build/signoff/piu.rc

# The own checks take their inputs by name, so that they can be pointed at
# other netlists, and have no file prerequisites. Run from here, they wait
# for both levels' final layouts, which a parallel make would otherwise not.
own-checks: build/piu_part/6_final.gds build/piu/6_final.gds
	$(MAKE) -k $(OWN_CHECKS)

define final_check_rule
check-final-$(1): build/$(1)/6_final.odb
	DESIGN=$(1) BUILD_DIR=build/$(1) CHECK_STAGE=6_final \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/$(1)/logs/check_floorplan_6_final.log
endef
$(foreach level,$(LEVELS),$(eval $(call final_check_rule,$(level))))

include tests/tests.mk
include tests/signoff.mk
include tests/flat.mk
include tests/formal.mk
include eco/eco.mk
include eco/marker.mk
include flow/handoff.mk
include eco/physical.mk
include eco/metal.mk
