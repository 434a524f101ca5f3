# REQUANTIZATION ECO ON THE ROUTED PARTITION
# Included by the Makefile after eco/eco.mk, whose patched tree gives the
# RTL. The signed-off partition in ECO_START stays as it is, and the ECO's
# database, views and the top's GDS with the new partition are written
# under build/piu_part_eco.

ECO_START ?= build/piu_part
ECO_BUILD := build/piu_part_eco
ECO_TOP_BUILD := $(ECO_BUILD)/piu
ECO_PART_VIEWS := $(ECO_BUILD)/piu_part.lef $(foreach corner,$(CORNERS),$(ECO_BUILD)/piu_part_$(corner).lib)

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
$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/.eco_key flow/synth.tcl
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
$(ECO_BUILD)/6_final.odb: $(ECO_START)/6_final.odb $(ECO_BUILD)/1_synth.v flow/piu_part/eco_requant.tcl \
    flow/piu_part/eco_requant_cells.tcl $(LIBRARY) flow/lib/timing.tcl flow/piu_part/setup.tcl constraints/piu_part.sdc
	@mkdir -p $(ECO_BUILD)/logs
	DESIGN=piu_part BUILD_DIR=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_NETLIST=$(ECO_BUILD)/1_synth.v \
	  $(ROUTE_LOCK) $(OPENROAD) flow/piu_part/eco_requant.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_requant.log

$(ECO_BUILD)/6_final.def $(ECO_BUILD)/6_final.v: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb scripts/stream_gds.sh
	MACRO_LEFS="$(gds_lefs_piu_part)" scripts/stream_gds.sh piu_part $(ECO_BUILD) 2>&1 | tee $(ECO_BUILD)/logs/6_gds.log

# PARTITION ABSTRACT
# A session for the LEF and one for each corner's Liberty, as for the
# signed-off partition.
$(ECO_BUILD)/piu_part.lef: $(ECO_BUILD)/6_final.odb $(LIBRARY) flow/stages/abstract.tcl flow/piu_part/setup.tcl
	DESIGN=piu_part BUILD_DIR=$(ECO_BUILD) ABSTRACT_SOURCE=6_final VIEW=lef \
	  $(OPENROAD) flow/stages/abstract.tcl 2>&1 | tee $(ECO_BUILD)/logs/abstract_lef.log

$(ECO_BUILD)/piu_part_%.lib: $(ECO_BUILD)/6_final.odb $(LIBRARY) flow/stages/abstract.tcl flow/piu_part/setup.tcl \
    constraints/piu_part.sdc
	DESIGN=piu_part BUILD_DIR=$(ECO_BUILD) ABSTRACT_SOURCE=6_final VIEW=$* \
	  $(OPENROAD) flow/stages/abstract.tcl 2>&1 | tee $(ECO_BUILD)/logs/abstract_$*.log

# TOP WITH THE NEW PARTITION
# The top's database, DEF and netlist stay as signed off and are copied
# here. Only its GDS is streamed again, with the new partition's layout and
# LEF.
$(ECO_TOP_BUILD)/6_final.odb: build/piu/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_BUILD)/6_final.def: build/piu/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_BUILD)/6_final.gds: $(ECO_TOP_BUILD)/6_final.def $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/piu_part.lef scripts/stream_gds.sh
	@mkdir -p $(ECO_BUILD)/logs
	MACRO_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(ECO_BUILD)/piu_part.lef" \
	  scripts/stream_gds.sh piu $(ECO_TOP_BUILD) $(ECO_BUILD)/6_final.gds 2>&1 | tee $(ECO_BUILD)/logs/top_gds.log

# SIGN-OFF
# Both configurations are judged from the patched tree, whose bench reads
# the patched test cases by paths from its own root. The top reads the
# partition's verdict, so the partition goes first. The build folder is
# linked into the patched tree and named from there: sign-off records only
# the inputs that lie under the folder it runs in, and the top's levels
# check looks in the partition's record for the GDS that it reads. With an
# absolute build path, clean-4's top ECO run failed levels ("no run of its
# own has judged this GDS") although the partition's run had passed.
signoff-eco: signoff-piu_part_eco signoff-piu_eco

signoff-piu_part_eco: $(ECO_BUILD)/6_final.gds $(ECO_SRC)/.eco_key
	@mkdir -p build/signoff; rm -f build/signoff/piu_part_eco.rc
	ln -sfn $(abspath build) $(ECO_SRC)/build
	cd $(ECO_SRC) && signoff run $(abspath signoff/piu_part_eco.toml) \
	  --out $(abspath build/signoff/piu_part_eco) $(SIGNOFF_FLAGS); echo $$? > $(abspath build/signoff/piu_part_eco.rc)

signoff-piu_eco: eco signoff-piu_part_eco
	@mkdir -p build/signoff; rm -f build/signoff/piu_eco.rc
	ln -sfn $(abspath build) $(ECO_SRC)/build
	cd $(ECO_SRC) && signoff run $(abspath signoff/piu_eco.toml) \
	  --out $(abspath build/signoff/piu_eco) $(SIGNOFF_FLAGS); echo $$? > $(abspath build/signoff/piu_eco.rc)
