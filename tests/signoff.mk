# POST-LAYOUT CHECKS
# Included by the Makefile. The netlists, chain reports and databases default
# to the routed ones and can be pointed at others on the command line, for
# example PART_NETLIST=build/checks/piu_part_3_place.v.

CHECK_DIR := build/checks
PART_NETLIST ?= build/piu_part/6_final.v
TOP_NETLIST ?= build/piu/6_final.v
PART_CHAINS ?= build/piu_part/reports/scan_chains.rpt
TOP_CHAINS ?= build/piu/reports/scan_chains.rpt
PART_ODB ?= build/piu_part/6_final.odb
TOP_ODB ?= build/piu/6_final.odb
SLVT_LIMIT ?= 35
SIM_TIMEOUT ?= 7200

CHECK_MODELS := tests/models/ICGx1_ASAP7_75t_R.sv tests/models/ICGx4_ASAP7_75t_SL.sv models/fakeram7_64x256.sv models/fakeram_32x46.sv models/fakeram_256x128.sv
IVERILOG := iverilog -g2012
CHECK_OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)

# A missing input stops a check before anything runs
define require
	@for path in $(1); do test -f "$$path" || { echo "missing input $$path" >&2; exit 1; }; done
endef

.PHONY: check-netlists check-scan-piu_part check-scan-piu check-xprop check-slvt-piu_part check-slvt-piu

# DEVELOPMENT NETLISTS
# Netlists of an earlier stage's databases, as build/checks/<level>_<stage>.v.
NETLIST_STAGE ?= 3_place
check-netlists:
	$(call require,build/piu_part/$(NETLIST_STAGE).odb build/piu/$(NETLIST_STAGE).odb)
	ODB=build/piu_part/$(NETLIST_STAGE).odb NETLIST=$(CHECK_DIR)/piu_part_$(NETLIST_STAGE).v \
	  $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECK_DIR)/netlist_piu_part.log 2>&1
	ODB=build/piu/$(NETLIST_STAGE).odb NETLIST=$(CHECK_DIR)/piu_$(NETLIST_STAGE).v \
	  $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECK_DIR)/netlist_piu.log 2>&1

# SCAN SHIFT
# Each chain is traced in the netlist for its length and inversion, checked
# against the flow's report, and then shifted in a four-state simulation.
check-scan-piu_part:
	$(call require,$(PART_NETLIST) $(PART_CHAINS) $(CHECK_MODELS))
	@mkdir -p $(CHECK_DIR)/scan_piu_part
	python3 scripts/cell_models.py $(CHECK_DIR)/scan_piu_part/cells.v $(PART_NETLIST)
	python3 scripts/scan_trace.py --top piu_part --netlist $(PART_NETLIST) --report $(PART_CHAINS) \
	  --models $(CHECK_DIR)/scan_piu_part/cells.v $(CHECK_MODELS) --out $(CHECK_DIR)/scan_piu_part/chains.txt
	$(IVERILOG) -s piu_part_scan_tb -o $(CHECK_DIR)/scan_piu_part/sim.vvp tests/scan/piu_part_scan_tb.sv tests/scan/piu_scan_checker.sv \
	  $(PART_NETLIST) $(CHECK_DIR)/scan_piu_part/cells.v $(CHECK_MODELS)
	scripts/expect_pass.sh timeout $(SIM_TIMEOUT) vvp -n $(CHECK_DIR)/scan_piu_part/sim.vvp +chains=$(CHECK_DIR)/scan_piu_part/chains.txt

check-scan-piu:
	$(call require,$(TOP_NETLIST) $(PART_NETLIST) $(TOP_CHAINS) $(PART_CHAINS) $(CHECK_MODELS))
	@mkdir -p $(CHECK_DIR)/scan_piu
	python3 scripts/cell_models.py $(CHECK_DIR)/scan_piu/cells.v $(TOP_NETLIST) $(PART_NETLIST)
	python3 scripts/scan_trace.py --top piu --netlist $(TOP_NETLIST) $(PART_NETLIST) --report $(TOP_CHAINS) \
	  --partition piu_part --partition-report $(PART_CHAINS) \
	  --models $(CHECK_DIR)/scan_piu/cells.v $(CHECK_MODELS) --out $(CHECK_DIR)/scan_piu/chains.txt
	$(IVERILOG) -s piu_scan_tb -o $(CHECK_DIR)/scan_piu/sim.vvp tests/scan/piu_scan_tb.sv tests/scan/piu_scan_checker.sv \
	  $(TOP_NETLIST) $(PART_NETLIST) $(CHECK_DIR)/scan_piu/cells.v $(CHECK_MODELS)
	scripts/expect_pass.sh timeout $(SIM_TIMEOUT) vvp -n $(CHECK_DIR)/scan_piu/sim.vvp +chains=$(CHECK_DIR)/scan_piu/chains.txt

# RESET
check-xprop:
	$(call require,$(TOP_NETLIST) $(PART_NETLIST) $(CHECK_MODELS))
	@mkdir -p $(CHECK_DIR)/xprop
	python3 scripts/cell_models.py $(CHECK_DIR)/xprop/cells.v $(TOP_NETLIST) $(PART_NETLIST)
	$(IVERILOG) -s piu_xprop_tb -o $(CHECK_DIR)/xprop/sim.vvp tests/xprop/piu_xprop_tb.sv \
	  $(TOP_NETLIST) $(PART_NETLIST) $(CHECK_DIR)/xprop/cells.v $(CHECK_MODELS)
	scripts/expect_pass.sh timeout $(SIM_TIMEOUT) vvp -n $(CHECK_DIR)/xprop/sim.vvp

# SLVT SHARE
check-slvt-piu_part:
	DESIGN=piu_part ODB=$(PART_ODB) SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_OPENROAD) scripts/check_slvt.tcl

check-slvt-piu:
	DESIGN=piu ODB=$(TOP_ODB) SLVT_LIMIT=$(SLVT_LIMIT) $(CHECK_OPENROAD) scripts/check_slvt.tcl
