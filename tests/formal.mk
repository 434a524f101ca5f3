# FORMAL TESTS
# Included by the Makefile. Each task of a .sby file runs in its own folder,
# and the target passes only when every task gives exactly its expected
# verdict. sby exits with 0 on PASS and 2 on FAIL, and writes the verdict to
# the status file of the task.

FORMAL_DIR := build/formal

.PHONY: test-formal

# Task, expected verdict, sby exit code, assertion named by the counterexample.
# sby takes the [files] paths from the directory it runs in, which must be
# the repository's root.
define sby_task
	@rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)
	@sby -f -d $(FORMAL_DIR)/$(1) tests/formal/piu_started.sby $(1) > $(FORMAL_DIR)/$(1).log 2>&1; \
	code=$$?; \
	verdict=$$(cut -d' ' -f1 $(FORMAL_DIR)/$(1)/status 2>/dev/null); \
	named=$$(grep -c 'failed assertion .*\.$(4) at ' $(FORMAL_DIR)/$(1).log); \
	if [ "$$code" = "$(3)" ] && [ "$$verdict" = "$(2)" ] && { [ "$(2)" = PASS ] || [ "$$named" -gt 0 ]; }; then \
	  echo "FORMAL $(1): $(2) as expected, $$(cut -d' ' -f3 $(FORMAL_DIR)/$(1)/status) s"; \
	else \
	  tail -n 15 $(FORMAL_DIR)/$(1).log; \
	  echo "FORMAL $(1): expected $(2), got '$${verdict:-no verdict}' with exit code $$code"; \
	  exit 1; \
	fi
endef

# The started flag: proof under the specified clocks, the weakened assertion
# that shows the environment reaches normal operation, and the counterexample
# with clk allowed to stop.
test-formal:
	$(call sby_task,proof,PASS,0,same_ready)
	$(call sby_task,weakened,FAIL,2,weakened)
	$(call sby_task,stopped,FAIL,2,same_ready)

# SURVIVING MUTANTS
# Two survivors of sign-off's mutant draws proved equivalent module by
# module (runs/mutants.rst, section Proofs of two survivors). Each proof
# has a twin: a nearby change that does alter the result, which must be
# found different, so that a miter that compares nothing cannot pass.
MUTANT_PROOF = python3 tests/formal/mutant_proof.py --out $(FORMAL_DIR)/mutants
ROUND_PROOF = --rtl rtl/piu_fp_round.sv --module piu_fp_round --miter tests/formal/miter_round.sv --top miter_round
BOOTH_PROOF = --rtl rtl/piu_fp_booth.sv --module piu_fp_booth --miter tests/formal/miter_booth.sv --top miter_booth \
  --extra rtl/piu_fp_csa.sv
BOOTH_NEGATE = assign negate[digit] = triple[2] & ~(triple[1] & triple[0]);

.PHONY: test-survivors
test-survivors:
	$(MUTANT_PROOF) survivor_13 $(ROUND_PROOF) --expect equivalent \
	  --find "(exponent == 10'sd254 && carry)" --replace "1'b0"
	$(MUTANT_PROOF) near_13 $(ROUND_PROOF) --expect different \
	  --find "(exponent == 10'sd0 && !carry)" --replace "1'b0"
	$(MUTANT_PROOF) survivor_29 $(BOOTH_PROOF) --expect equivalent --find "$(BOOTH_NEGATE)" \
	  --replace "assign negate[digit] = (digit == 7) ? triple[2] : (triple[2] & ~(triple[1] & triple[0]));"
	$(MUTANT_PROOF) near_29 $(BOOTH_PROOF) --expect different --find "$(BOOTH_NEGATE)" \
	  --replace "assign negate[digit] = (digit == 7) ? (triple[2] & ~triple[1]) : (triple[2] & ~(triple[1] & triple[0]));"
