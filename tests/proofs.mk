# Mutant proofs on the defines of a design file

# Each proof reads the RTL with the defines and lane count of its level's
# design file. A k-induction runs its base case and its step side by side,
# so each proof takes two threads.
PROOFS_LP_DIR := build/proofs_lp
PROOFS_LP_CASES_DIR := $(PROOFS_LP_DIR)/cases
PROOFS_LP_LIMIT ?= 1800
PARITY_PROOF := python3 tests/mutant_parity_copy_proof.py --limit $(PROOFS_LP_LIMIT)
LOOKUP_PROOF := python3 tests/mutant_store13_lookup_proof.py

.PHONY: parity-proof-base parity-proof-lp parity-proof-lp4 parity-proof-lp4-case parity-proof-lp4-gate-case
.PHONY: lookup-proof-lp lookup-proof-lp4 lookup-proof-lp4-case

# Parity copy mutant of the candidate generator on one design file
parity-proof-base: DESIGN_OF_PROOF := design.json
parity-proof-lp: DESIGN_OF_PROOF := designs/ibc_search_lp.json
parity-proof-lp4: DESIGN_OF_PROOF := designs/ibc_search_lp4.json

parity-proof-base parity-proof-lp parity-proof-lp4:
	@mkdir -p $(PROOFS_LP_DIR)
	@echo "$@: parity copy mutant on $(DESIGN_OF_PROOF)"
	@start=$$(date +%s); status=0; \
	    $(PARITY_PROOF) --design $(DESIGN_OF_PROOF) --work $(PROOFS_LP_DIR)/$@ | tee $(PROOFS_LP_DIR)/$@.txt || status=1; \
	    echo "$@: ran in $$(( $$(date +%s) - start )) s"; \
	    if [ $$status -ne 0 ] || ! tail -n 1 $(PROOFS_LP_DIR)/$@.txt | grep -qx 'mutant_parity_copy: PASS'; then \
	        echo "$@: the proof did not end PASS, see $(PROOFS_LP_DIR)/$@"; exit 1; \
	    fi

# Store word 13 lookup property on one design file
lookup-proof-lp: DESIGN_OF_PROOF := designs/ibc_search_lp.json
lookup-proof-lp4: DESIGN_OF_PROOF := designs/ibc_search_lp4.json

lookup-proof-lp lookup-proof-lp4:
	@mkdir -p $(PROOFS_LP_DIR)
	$(LOOKUP_PROOF) --design $(DESIGN_OF_PROOF) --work $(PROOFS_LP_DIR)/$@ | tee $(PROOFS_LP_DIR)/$@.txt
	@tail -n 1 $(PROOFS_LP_DIR)/$@.txt | grep -qx 'mutant_store13_lookup: PASS' \
	    || { echo "$@: the proof did not end PASS"; exit 1; }

# Bad cases
# $(1) is the command, $(2) the case and $(3) the message of the fault that
# the case stands for.
proofs_expect_failure = log=$(PROOFS_LP_CASES_DIR)/$(2).txt; start=$$(date +%s); \
  if $(1) > $$log 2>&1; then tail -n 20 $$log; echo "$(2): the proof passed"; exit 1; fi; \
  grep -q '$(3)' $$log || { tail -n 20 $$log; echo "$(2): the proof failed otherwise, see $$log"; exit 1; }; \
  echo "$(2): failed as expected in $$(( $$(date +%s) - start )) s: $$(grep -m 1 '$(3)' $$log)"

# The main read takes its block position from the other record, which a
# search read shows at once.
parity-proof-lp4-case:
	@mkdir -p $(PROOFS_LP_CASES_DIR)
	@$(call proofs_expect_failure,$(PARITY_PROOF) --design designs/ibc_search_lp4.json \
	    --patch tests/cases/mutant_parity_copy_bad.patch --work $(PROOFS_LP_CASES_DIR)/parity_bad,parity_bad,assertion failed at miter.v:.*gold_search_cg == gate_search_cg)

# The clock gate of the hit vectors is open at every edge. The proof must
# find the hit vectors apart, which it could not if taking out the gates
# lost their enables.
parity-proof-lp4-gate-case:
	@mkdir -p $(PROOFS_LP_CASES_DIR)
	@$(call proofs_expect_failure,$(PARITY_PROOF) --design designs/ibc_search_lp4.json \
	    --patch tests/cases/mutant_parity_copy_gate_open.patch --work $(PROOFS_LP_CASES_DIR)/parity_gate_open,parity_gate_open,register record_hit_vector_q.* differs)

# The intake no longer waits for a main pass, and the search without
# invariants finds a counterexample.
lookup-proof-lp4-case:
	@mkdir -p $(PROOFS_LP_CASES_DIR)
	@$(call proofs_expect_failure,$(LOOKUP_PROOF) --design designs/ibc_search_lp4.json --pdr --limit 600 \
	    --patch tests/cases/lookup_intake_unbounded.patch --work $(PROOFS_LP_CASES_DIR)/lookup_intake,lookup_intake,lookup property fail)
