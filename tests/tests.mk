# PROJECT TESTS
# Included by the Makefile. Each simulation passes only on a closing line
# 'N passed, 0 failed'.

TEST_DIR := build/tests
VERILATOR := verilator --binary --timing -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
CELL_MODELS := tests/models/ICGx1_ASAP7_75t_R.sv
MACRO_MODELS := models/fakeram7_64x256.sv models/fakeram_32x46.sv models/fakeram_256x128.sv
TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PART_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/piu_part.json'))['files']))")
FP_RTL := rtl/piu_pkg.sv rtl/piu_clock_gate.sv $(wildcard rtl/piu_fp_*.sv) rtl/piu_correct.sv rtl/piu_fma.sv rtl/piu_requant.sv

.PHONY: test test-model test-arith test-part test-depth test-formal test-bench test-clock-gates

test: test-model test-arith test-part test-depth test-formal test-survivors test-clock-gates test-bench

test-model:
	python3 model/test_model.py

# The shift-mode SDC drops the hold check of every clock gate enable, which
# holds only if each gate cell passes the clock with its test pin high.
CLOCK_GATE_LIBS = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_220123.lib*)
test-clock-gates:
	test -n "$(CLOCK_GATE_LIBS)"
	python3 tests/gates/clock_gate_table.py $(CLOCK_GATE_LIBS)
	! python3 tests/gates/clock_gate_table.py tests/cases/clock_gate_bad.lib

test-arith:
	rm -rf $(TEST_DIR)/arith && mkdir -p $(TEST_DIR)/arith
	$(VERILATOR) --top-module piu_arith_tb -Mdir $(TEST_DIR)/arith $(CELL_MODELS) $(FP_RTL) tests/unit/piu_arith_tb.sv
	scripts/expect_pass.sh $(TEST_DIR)/arith/Vpiu_arith_tb +verilator+quiet

test-part:
	rm -rf $(TEST_DIR)/part && mkdir -p $(TEST_DIR)/part
	$(VERILATOR) --top-module piu_part_tb -Mdir $(TEST_DIR)/part $(CELL_MODELS) $(MACRO_MODELS) $(PART_RTL) tests/unit/piu_part_tb.sv
	scripts/expect_pass.sh $(TEST_DIR)/part/Vpiu_part_tb +verilator+quiet

test-depth:
	rm -rf $(TEST_DIR)/depth && mkdir -p $(TEST_DIR)/depth
	$(VERILATOR) --top-module piu_depth_tb -Mdir $(TEST_DIR)/depth $(CELL_MODELS) $(MACRO_MODELS) $(TOP_RTL) tb/piu_port_monitor.sv tb/piu_tb.sv tests/depth/piu_depth_tb.sv
	scripts/expect_pass.sh $(TEST_DIR)/depth/Vpiu_depth_tb +verilator+quiet

# The sign-off command judges the bench and its line and branch coverage.
# Each level gets its own output folder, since a run empties its folder.
# Mutants are drawn at the top, whose RTL holds every module of both levels.
test-bench:
	signoff run signoff/piu_part.toml --only lock,design,bench,coverage --out build/signoff/bench_piu_part
	signoff run signoff/piu.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench_piu
