# REQUANTIZATION ECO ON THE ROUTED PARTITION
# Included by the Makefile after eco/eco.mk, whose patched tree gives the
# RTL. The signed-off partition in ECO_START stays as it is, and the ECO's
# database, views and the top's GDS with the new partition are written
# under build/piu_part_eco. Each stage reruns only when the content of its
# inputs changes, by a stamp as the level stages have. A stage that reads
# the patched copy hashes the copy's files that it reads, so that a new copy
# with the same files reruns nothing.

ECO_START ?= build/piu_part
ECO_BUILD := build/piu_part_eco
ECO_TOP_BUILD := $(ECO_BUILD)/piu
ECO_PART_VIEWS := $(ECO_BUILD)/piu_part.lef $(foreach corner,$(CORNERS),$(ECO_BUILD)/piu_part_$(corner).lib)
ECO_PARASITICS := $(foreach corner,$(CORNERS),$(ECO_BUILD)/6_final_$(corner).spef)
ECO_START_PARASITICS := $(foreach corner,$(CORNERS),$(ECO_START)/6_final_$(corner).spef)

# $(1) files of the patched copy that the stage reads, besides its prerequisites
eco_stamp = $(call stamp_of,sha256sum $(filter-out FORCE,$^) && cd $(ECO_SRC) && sha256sum $(1))

.PHONY: eco eco-synth eco-route eco-abstract eco-gds signoff-eco signoff-piu_part_eco signoff-piu_eco

eco: $(ECO_BUILD)/6_final.gds $(ECO_PART_VIEWS) $(ECO_TOP_BUILD)/6_final.odb $(ECO_TOP_BUILD)/6_final.gds
eco-synth: $(ECO_BUILD)/1_synth.v
eco-route: $(ECO_BUILD)/6_final.odb
eco-abstract: $(ECO_PART_VIEWS)
eco-gds: $(ECO_BUILD)/6_final.gds $(ECO_TOP_BUILD)/6_final.gds

# SYNTHESIS
# The flow's own synthesis script runs in the patched tree, where it reads
# that tree's design.json and RTL, so the patched requantizer gets the same
# libraries and cell settings as the frozen one.
$(ECO_BUILD)/stamps/synth: flow/synth.tcl FORCE | $(ECO_SRC)/.eco_key
	$(call eco_stamp,design.json rtl/*.sv)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/stamps/synth
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	cd $(ECO_SRC) && DESIGN=piu_part OUT=$(abspath $@) REPORT=$(abspath $(ECO_BUILD)/reports/synth_cells.rpt) \
	  yosys -c $(abspath flow/synth.tcl) 2>&1 | tee $(abspath $(ECO_BUILD)/logs/1_synth.log) > /dev/null

# ROUTED ECO
# The script reads the signed-off database and its parasitics from
# ECO_START and writes 6_final.odb, its DEF, netlist and parasitics here.
# Its detailed route takes about 19 GB, so it takes the flow's route lock
# and never runs beside a level's detailed route. In clean-3, started beside
# the top's flow while other runs shared the machine, the out-of-memory
# killer stopped it; clean-4 and clean-5 therefore held it until the top's
# final database, which left it and both ECO sign-offs to the end of the
# run (clean-5: 95 minutes after the top's GDS).
$(ECO_BUILD)/stamps/route: $(ECO_START)/6_final.odb $(ECO_START_PARASITICS) $(ECO_BUILD)/1_synth.v \
    flow/piu_part/eco_requant.tcl flow/piu_part/eco_requant_cells.tcl $(LIBRARY) flow/lib/timing.tcl \
    flow/piu_part/setup.tcl constraints/piu_part.sdc FORCE
	$(stamp)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/stamps/route
	@mkdir -p $(ECO_BUILD)/logs
	DESIGN=piu_part BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_BUILD)/1_synth.v \
	  $(ROUTE_LOCK) $(OPENROAD) flow/piu_part/eco_requant.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_requant.log

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v $(ECO_PARASITICS): $(ECO_BUILD)/6_final.odb ;

# GDS, VIEWS AND TOP
# The same rules serve every ECO partition's build folder. A session for
# the LEF and one for each corner's Liberty, as for the signed-off
# partition. The top's database, DEF and netlist stay as signed off and are
# copied beside the partition; only its GDS is streamed again, with the new
# partition's layout and LEF.
# $(1) build folder
define eco_partition_outputs
$(1)/stamps/gds: $(1)/6_final.def scripts/stream_gds.sh FORCE
	$$(stamp)

$(1)/6_final.gds: $(1)/stamps/gds
	MACRO_LEFS="$$(gds_lefs_piu_part)" scripts/stream_gds.sh piu_part $(1) 2>&1 | tee $(1)/logs/6_gds.log

$(1)/stamps/abstract: $(1)/6_final.odb $(foreach corner,$(CORNERS),$(1)/6_final_$(corner).spef) $$(LIBRARY) \
    $$(ABSTRACT_SCRIPTS) flow/piu_part/setup.tcl constraints/piu_part.sdc FORCE
	$$(stamp)

$(1)/piu_part.lef: $(1)/stamps/abstract
	DESIGN=piu_part BUILD_DIR=$(1) ABSTRACT_SOURCE=6_final VIEW=lef \
	  $$(OPENROAD) flow/stages/abstract.tcl 2>&1 | tee $(1)/logs/abstract_lef.log

$(1)/piu_part_%.lib: $(1)/stamps/abstract
	DESIGN=piu_part BUILD_DIR=$(1) ABSTRACT_SOURCE=6_final VIEW=$$* \
	  $$(OPENROAD) flow/stages/abstract.tcl 2>&1 | tee $(1)/logs/abstract_$$*.log

$(1)/stamps/top: build/piu/6_final.odb build/piu/6_final.def FORCE
	$$(stamp)

$(1)/piu/6_final.odb: $(1)/stamps/top
	@mkdir -p $$(@D)
	cp build/piu/6_final.odb $$@

$(1)/piu/6_final.def: $(1)/stamps/top
	@mkdir -p $$(@D)
	cp build/piu/6_final.def $$@

$(1)/stamps/top_gds: $(1)/piu/6_final.def $(1)/6_final.gds $(1)/piu_part.lef scripts/stream_gds.sh FORCE
	$$(stamp)

$(1)/piu/6_final.gds: $(1)/stamps/top_gds
	@mkdir -p $(1)/logs
	MACRO_LEFS="$$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(1)/piu_part.lef" \
	  scripts/stream_gds.sh piu $(1)/piu $(1)/6_final.gds 2>&1 | tee $(1)/logs/top_gds.log
endef

$(eval $(call eco_partition_outputs,$(ECO_BUILD)))

# SIGN-OFF
# Both configurations are judged from the patched tree, whose bench reads
# the patched test cases by paths from its own root. The top reads the
# partition's verdict, so the partition goes first. The build folder is
# linked into the patched tree and named from there: sign-off records only
# the inputs that lie under the folder it runs in, and the top's levels
# check looks in the partition's record for the GDS that it reads. With an
# absolute build path, clean-4's top ECO run failed levels ("no run of its
# own has judged this GDS") although the partition's run had passed.
#
# A sign-off runs again when a file that it reads changes, when it did not
# pass, or with RECORD=1. eco_signoff_reads lists the patched copy's files
# that the configurations and design files name, so a file that they come
# to name must be added to it. Sign-off only checks that the interface
# specification exists, so only its name counts.
# $(1) level
eco_signoff_reads = design.json designs/piu_part.json rtl/*.sv tb/*.sv tests/extra/*.sv models/*.sv tests/cases/* model/piu_model.py \
  constraints/$(1).sdc flow/$(1)/setup.tcl signoff/$(1).limits.toml signoff/pending && ls doc/interface.rst
ECO_PART_RECORD := build/signoff/piu_part_eco/report.json

signoff-eco: signoff-piu_part_eco signoff-piu_eco
signoff-piu_part_eco: build/signoff/piu_part_eco.rc
signoff-piu_eco: build/signoff/piu_eco.rc

$(ECO_BUILD)/stamps/signoff_piu_part: signoff/piu_part_eco.toml build/piu_part/6_final.odb $(ECO_BUILD)/1_synth.v \
    $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/6_final.gds FORCE | $(ECO_SRC)/.eco_key
	$(call eco_stamp,$(call eco_signoff_reads,piu_part))

$(ECO_BUILD)/stamps/signoff_piu: signoff/piu_eco.toml build/piu/1_synth.v build/piu/6_final.def \
    $(ECO_TOP_BUILD)/6_final.odb $(ECO_TOP_BUILD)/6_final.gds $(ECO_BUILD)/6_final.gds $(ECO_PART_VIEWS) \
    $(ECO_PART_RECORD) FORCE | $(ECO_SRC)/.eco_key
	$(call eco_stamp,$(call eco_signoff_reads,piu))

$(ECO_PART_RECORD): build/signoff/piu_part_eco.rc ;

# $(1) configuration, $(2) its stamp, $(3) patched tree
define eco_signoff
	@mkdir -p build/signoff; rm -f $@
	ln -sfn $(abspath build) $(3)/build
	cd $(3) && signoff run $(abspath signoff/$(1).toml) \
	  --out $(abspath build/signoff/$(1)) $(SIGNOFF_FLAGS); echo $$? > $(abspath $@)
	@test "$$(cat $@)" = 0 || rm -f $(2)
endef

build/signoff/piu_part_eco.rc: $(ECO_BUILD)/stamps/signoff_piu_part $(if $(RECORD),FORCE)
	$(call eco_signoff,piu_part_eco,$<,$(ECO_SRC))

build/signoff/piu_eco.rc: $(ECO_BUILD)/stamps/signoff_piu $(if $(RECORD),FORCE)
	$(call eco_signoff,piu_eco,$<,$(ECO_SRC))
