# METAL ECO ON THE REQUANTIZATION ECO'S PARTITION
# Included by the Makefile after eco/physical.mk and eco/marker.mk. The
# requantization ECO's final partition in METAL_START stays as it is; the
# marked-byte change is made on it with spare cells and new wires alone,
# and its database, views and the top's GDS with it are written under
# build/piu_part_metal_eco. The twice-patched tree of eco/marker.mk gives
# the RTL and benches that sign-off reads.

METAL_START ?= $(ECO_BUILD)
METAL_BUILD := build/piu_part_metal_eco
METAL_TOP_BUILD := $(METAL_BUILD)/piu
METAL_PART_VIEWS := $(METAL_BUILD)/piu_part.lef $(foreach corner,$(CORNERS),$(METAL_BUILD)/piu_part_$(corner).lib)
METAL_PARASITICS := $(foreach corner,$(CORNERS),$(METAL_BUILD)/6_final_$(corner).spef)
METAL_START_PARASITICS := $(foreach corner,$(CORNERS),$(METAL_START)/6_final_$(corner).spef)

.PHONY: metal-eco metal-eco-route metal-checks metal-eco-bad signoff-metal-eco signoff-piu_part_metal_eco signoff-piu_metal_eco

metal-eco: $(METAL_BUILD)/6_final.gds $(METAL_PART_VIEWS) $(METAL_TOP_BUILD)/6_final.odb $(METAL_TOP_BUILD)/6_final.gds \
  $(METAL_BUILD)/reports/eco_marker.png
metal-eco-route: $(METAL_BUILD)/6_final.odb

# ROUTED ECO
# The stage routes only the changed nets, in a scratch session of its own,
# which loads the whole partition, so it takes the route lock.
$(METAL_BUILD)/stamps/route: $(METAL_START)/6_final.odb $(METAL_START_PARASITICS) flow/piu_part/eco_marker.tcl \
    flow/piu_part/eco_marker_route.tcl flow/piu_part/eco_marker_drc.tcl flow/lib/wires.tcl $(LIBRARY) flow/lib/timing.tcl flow/piu_part/setup.tcl \
    flow/piu_part/clock.tcl constraints/piu_part.sdc FORCE
	$(stamp)

$(METAL_BUILD)/6_final.odb: $(METAL_BUILD)/stamps/route
	@mkdir -p $(METAL_BUILD)/logs
	DESIGN=piu_part BUILD_DIR=$(METAL_BUILD) ECO_START=$(METAL_START) \
	  $(ROUTE_LOCK) $(OPENROAD) flow/piu_part/eco_marker.tcl 2>&1 | tee $(METAL_BUILD)/logs/eco_marker.log

$(METAL_BUILD)/6_final.def $(METAL_BUILD)/6_final.v $(METAL_PARASITICS) $(METAL_BUILD)/reports/eco_marker_region.txt: \
  $(METAL_BUILD)/6_final.odb ;

# The picture of the patch's region, from the stage's dump
$(METAL_BUILD)/stamps/picture: $(METAL_BUILD)/reports/eco_marker_region.txt scripts/eco_picture.py FORCE
	$(stamp)

$(METAL_BUILD)/reports/eco_marker.png: $(METAL_BUILD)/stamps/picture
	python3 scripts/eco_picture.py $(METAL_BUILD)/reports/eco_marker_region.txt $@
$(eval $(call eco_partition_outputs,$(METAL_BUILD)))

# SIGN-OFF
# As for the requantization ECO, from the twice-patched tree with the build
# folder linked into it. The partition's frozen start is the requantization
# ECO's final database, and the top's is its own signed-off DEF.
METAL_PART_RECORD := build/signoff/piu_part_metal_eco/report.json
metal_stamp = $(call stamp_of,sha256sum $(filter-out FORCE,$^) && cd $(MARKER_SRC) && sha256sum $(1))

signoff-metal-eco: signoff-piu_part_metal_eco signoff-piu_metal_eco
signoff-piu_part_metal_eco: build/signoff/piu_part_metal_eco.rc
signoff-piu_metal_eco: build/signoff/piu_metal_eco.rc

$(METAL_BUILD)/stamps/signoff_piu_part: signoff/piu_part_metal_eco.toml $(METAL_START)/6_final.odb \
    $(METAL_BUILD)/1_synth.v $(METAL_BUILD)/6_final.odb $(METAL_BUILD)/6_final.gds FORCE | $(MARKER_SRC)/.eco_key
	$(call metal_stamp,$(call eco_signoff_reads,piu_part))

$(METAL_BUILD)/stamps/signoff_piu: signoff/piu_metal_eco.toml build/piu/1_synth.v build/piu/6_final.def \
    $(METAL_TOP_BUILD)/6_final.odb $(METAL_TOP_BUILD)/6_final.gds $(METAL_BUILD)/6_final.gds $(METAL_PART_VIEWS) \
    $(METAL_PART_RECORD) FORCE | $(MARKER_SRC)/.eco_key
	$(call metal_stamp,$(call eco_signoff_reads,piu))

$(METAL_PART_RECORD): build/signoff/piu_part_metal_eco.rc ;

build/signoff/piu_part_metal_eco.rc: $(METAL_BUILD)/stamps/signoff_piu_part $(if $(RECORD),FORCE)
	$(call eco_signoff,piu_part_metal_eco,$<,$(MARKER_SRC))

build/signoff/piu_metal_eco.rc: $(METAL_BUILD)/stamps/signoff_piu $(if $(RECORD),FORCE)
	$(call eco_signoff,piu_metal_eco,$<,$(MARKER_SRC))

# OWN CHECKS
# Flat timing of both levels with the metal ECO partition, once its
# netlist and parasitics and the top's final layout are written (flat
# timing reads the top by name, so a parallel make would not wait for it).
metal-checks: $(METAL_BUILD)/6_final.v $(METAL_PARASITICS) build/piu/6_final.gds
	$(MAKE) flat-timing-metal

# BAD INPUTS
# The stage's own checks, tightened so that the patch must fail them:
# layers held from M3 up and no clock arrival shift allowed. The picture
# script must refuse a dump with an unreadable line.
METAL_BAD := build/piu_part_metal_eco_bad
metal-eco-bad: $(METAL_START)/6_final.odb $(METAL_START_PARASITICS)
	rm -rf $(METAL_BAD)
	mkdir -p $(METAL_BAD)/logs
	if DESIGN=piu_part BUILD_DIR=$(METAL_BAD) ECO_START=$(METAL_START) MARKER_HELD_FROM=M3 MARKER_ARRIVAL_TOLERANCE=0 \
	  $(ROUTE_LOCK) $(OPENROAD) flow/piu_part/eco_marker.tcl > $(METAL_BAD)/logs/eco_marker.log 2>&1; then \
	  echo "metal-eco-bad: the stage passed with layers held from M3 up and no arrival shift allowed"; exit 1; fi
	grep -Eq '[1-9][0-9]* changed layers from M3 up' $(METAL_BAD)/logs/eco_marker.log
	grep -Eq 'clock arrival shift 0*\.?0*[1-9][0-9.]* ps' $(METAL_BAD)/logs/eco_marker.log
	grep 'FLOW ERROR' $(METAL_BAD)/logs/eco_marker.log | cut -c 1-200
	printf 'window 0 0 10 10\ncell spare_0_0 0 0 5\n' > $(METAL_BAD)/region.txt
	! python3 scripts/eco_picture.py $(METAL_BAD)/region.txt $(METAL_BAD)/region.png
