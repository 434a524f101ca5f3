# REQUANTIZATION ECO
# Included by the Makefile. The frozen RTL, tests and scripts stay as they
# are. eco/requant.patch is applied with patch -p1 to a copy of the files of
# commit ECO_REV under build/eco/src, and build/eco/base holds the same
# files unpatched.

ECO_REV ?= HEAD
ECO_PATCH := eco/requant.patch
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BASE := $(ECO_DIR)/base
ECO_SIGNOFF := $(abspath $(ECO_DIR)/signoff)
ECO_TESTS ?= workload_int8 workload_int4 workload_mixed sizes malformed stalls:1 scales special requant \
  resets_core:1 resets_register:2 resets_both:3
ECO_VERILATOR = verilator --binary --timing -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
ECO_CLOCK_GATES := tests/models/ICGx1_ASAP7_75t_R.sv tests/models/ICGx4_ASAP7_75t_SL.sv
ECO_MACRO_MODELS := models/fakeram7_64x256.sv models/fakeram_32x46.sv models/fakeram_256x128.sv

.PHONY: eco-src eco-base eco-bench eco-bench-base eco-test eco-sim-rtl eco-sim-frozen-rtl \
  eco-bench-netlist eco-bench-netlist-fails eco-check

# TREES
# A copy is laid anew only when the patch or a file under ECO_TREE changes
# at ECO_REV: the design files, RTL, benches, test cases, models,
# constraints, flow and other scripts, sign-off and make files. The
# documents and run records are laid too, because the patch edits two
# documents and the design files name the interface specification, but no
# check reads their text, so an edit of them lays no new copy. A document
# edit that breaks the patch therefore shows only when the copy is next
# laid.
ECO_TREE := Makefile design.json designs rtl models tb tests model scripts constraints signoff eco flow

$(ECO_DIR)/stamps/src: FORCE
	$(call stamp_of,git ls-tree -r $(ECO_REV) -- $(ECO_TREE) && sha256sum $(ECO_PATCH))

$(ECO_DIR)/stamps/base: FORCE
	$(call stamp_of,git ls-tree -r $(ECO_REV) -- $(ECO_TREE))

# The tree is laid in a new folder and moved into place only once the
# patch has applied whole, so that a failed patch leaves no half-patched
# copy. The copies are laid under make -n too, so that the stamps of the
# stages that read them see the new files.
$(ECO_SRC)/.eco_key: $(ECO_DIR)/stamps/src
	+rm -rf $(ECO_SRC) $(ECO_SRC).new
	+mkdir -p $(ECO_SRC).new
	+git archive $(ECO_REV) | tar -x -C $(ECO_SRC).new
	+patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i $(abspath $(ECO_PATCH))
	+cp $< $(ECO_SRC).new/.eco_key
	+mv $(ECO_SRC).new $(ECO_SRC)

$(ECO_BASE)/.eco_key: $(ECO_DIR)/stamps/base
	+rm -rf $(ECO_BASE) $(ECO_BASE).new
	+mkdir -p $(ECO_BASE).new
	+git archive $(ECO_REV) | tar -x -C $(ECO_BASE).new
	+cp $< $(ECO_BASE).new/.eco_key
	+mv $(ECO_BASE).new $(ECO_BASE)

eco-src: $(ECO_SRC)/.eco_key
eco-base: $(ECO_BASE)/.eco_key

# BENCH UNDER THE SIGN-OFF COMMAND
# The patched bench on the patched RTL, and the frozen bench on the frozen
# RTL. Each copy has its own output folder.
eco-bench: $(ECO_SRC)/.eco_key
	cd $(ECO_SRC) && signoff run signoff/piu.toml --only design,bench --out $(ECO_SIGNOFF)/bench_piu

eco-bench-base: $(ECO_BASE)/.eco_key
	cd $(ECO_BASE) && signoff run signoff/piu.toml --only design,bench --out $(ECO_SIGNOFF)/bench_base_piu

# The model's self-checks and the arithmetic and partition tests of the copy.
eco-test: $(ECO_SRC)/.eco_key
	$(MAKE) -C $(ECO_SRC) test-model test-arith test-part NUM_THREADS=$(NUM_THREADS)

# OWN SIMULATIONS OF THE PATCHED BENCH
# The patched testbench is built by Verilator on a chosen design and run
# from the patched tree for each test of ECO_TESTS. A binary is rebuilt
# when the hash of its sources changes. A run that should pass must print
# BENCH PASS. A run that should fail must print BENCH FAIL with mismatched
# words and no other error, so that a crash or a bench fault never counts as
# the failure sought.
# $(1) tree
eco_top_rtl = $(addprefix $(abspath $(1))/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))"))
eco_bench_files = $(addprefix $(abspath $(1))/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(1)/designs/piu_part.json'))['bench']['files']))"))
eco_models = $(addprefix $(abspath $(1))/,$(ECO_CLOCK_GATES) $(ECO_MACRO_MODELS))

ECO_TOP_RTL = $(call eco_top_rtl,$(ECO_SRC))
ECO_BENCH_FILES = $(call eco_bench_files,$(ECO_SRC))
ECO_SHARED_RTL = $(addprefix $(abspath $(ECO_SRC))/,rtl/piu_pkg.sv rtl/piu_clock_gate.sv)
ECO_MODELS = $(call eco_models,$(ECO_SRC))

# $(1) folder, $(2) sources, $(3) top module if not piu_tb
define eco_build
	@mkdir -p $(1)
	@sha256sum $(2) | sha256sum > $(1)/key.new
	@if cmp -s $(1)/key.new $(1)/key && test -x $(1)/obj/V$(or $(3),piu_tb); then rm $(1)/key.new; else \
	  echo "building the patched bench in $(1)"; rm -rf $(1)/obj $(1)/key; \
	  $(ECO_VERILATOR) --top-module $(or $(3),piu_tb) -Mdir $(abspath $(1))/obj $(2) > $(1)/build.log 2>&1 \
	    || { tail -20 $(1)/build.log; exit 1; }; \
	  mv $(1)/key.new $(1)/key; fi
endef

# A failed run must end on mismatched words alone, in the result line of
# its bench.
ECO_MISMATCHED_piu_tb := ^RESULT [a-z0-9_]+: [0-9]+ words in [0-9]+ vectors checked, [1-9][0-9]* mismatched, 0 errors, 0 port violations$$
ECO_MISMATCHED_piu_extra_tb := ^RESULT [a-z0-9_]+: [1-9][0-9]* mismatched, 0 errors, 0 port violations, [0-9]+ clk cycles$$

# $(1) folder, $(2) pass or fail, and where they differ from ECO_TESTS, the
# patched tree and piu_tb: $(3) tests, $(4) tree to run in, $(5) top
# module. A test is named as in ECO_TESTS, with its seed after a colon.
define eco_run
	@good=0; bad=0; \
	for test in $(or $(3),$(ECO_TESTS)); do \
	  log=$(abspath $(1))/$$test.log; \
	  plusargs="+test=$${test%%:*}"; \
	  case $$test in *:*) plusargs="$$plusargs +seed=$${test##*:}";; esac; \
	  (cd $(or $(4),$(ECO_SRC)) && $(abspath $(1))/obj/V$(or $(5),piu_tb) $$plusargs +period_ns=0.88888) > $$log 2>&1; \
	  grep -h '^RESULT\|^BENCH' $$log | sed "s/^/$$test: /"; \
	  if [ $(2) = pass ]; then \
	    grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; \
	  else \
	    grep -q '^BENCH FAIL$$' $$log && ! grep -q '^BENCH PASS' $$log \
	      && grep -Eq '$(ECO_MISMATCHED_$(or $(5),piu_tb))' $$log; \
	  fi && good=$$((good + 1)) || { bad=$$((bad + 1)); echo "$$test: not the expected $(2)"; }; \
	done; \
	echo "expecting $(2): $$good of $$((good + bad)) runs as expected"; test $$bad -eq 0 && test $$good -gt 0
endef

eco-sim-rtl: $(ECO_SRC)/.eco_key
	$(call eco_build,$(ECO_DIR)/sim/rtl,$(ECO_TOP_RTL) $(ECO_MODELS) $(ECO_BENCH_FILES))
	$(call eco_run,$(ECO_DIR)/sim/rtl,pass)

# The frozen piu_requant in the patched tree's RTL.
eco-sim-frozen-rtl: $(ECO_SRC)/.eco_key
	@mkdir -p $(ECO_DIR)/sim/frozen_rtl
	git show $(ECO_REV):rtl/piu_requant.sv > $(ECO_DIR)/sim/frozen_rtl/piu_requant.sv
	$(call eco_build,$(ECO_DIR)/sim/frozen_rtl,$(filter-out %/rtl/piu_requant.sv,$(ECO_TOP_RTL)) \
	  $(abspath $(ECO_DIR)/sim/frozen_rtl/piu_requant.sv) $(ECO_MODELS) $(ECO_BENCH_FILES))
	$(call eco_run,$(ECO_DIR)/sim/frozen_rtl,fail)

# A partition netlist (NETLIST=...) in all four places of the top's RTL,
# with the kit's cells from the typical Liberty, as the own netlist checks
# use them. Each netlist gets a folder named by the hash of its path.
ECO_NETLIST_DIR = $(ECO_DIR)/sim/netlist_$(shell echo $(abspath $(NETLIST)) | sha256sum | cut -c1-12)

eco-bench-netlist eco-bench-netlist-fails: $(ECO_SRC)/.eco_key
	@test -n "$(NETLIST)" || { echo "set NETLIST to a partition netlist" >&2; exit 1; }
	@test -f "$(NETLIST)" || { echo "missing netlist $(NETLIST)" >&2; exit 1; }
	@mkdir -p $(ECO_NETLIST_DIR)
	@echo $(abspath $(NETLIST)) > $(ECO_NETLIST_DIR)/netlist.txt
	python3 $(ECO_SRC)/scripts/cell_models.py $(ECO_NETLIST_DIR)/cells.v $(NETLIST)
	$(call eco_build,$(ECO_NETLIST_DIR),$(ECO_SHARED_RTL) $(abspath $(NETLIST)) $(abspath $(ECO_NETLIST_DIR))/cells.v \
	  $(ECO_MODELS) $(ECO_BENCH_FILES))
	$(call eco_run,$(ECO_NETLIST_DIR),$(if $(filter eco-bench-netlist-fails,$@),fail,pass))

# The patched bench passes on the patched RTL and fails on the frozen
# piu_requant, and the frozen bench passes on the frozen RTL.
eco-check: eco-bench eco-bench-base eco-sim-rtl eco-sim-frozen-rtl
