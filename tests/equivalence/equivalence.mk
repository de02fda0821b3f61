# MUTANT PROOFS
# Surviving mutants 28 and 29 of the top, each shown to be equivalent at the
# top by a check of its own. Each *-bad target passes only when its check
# fails on a bad input, and for the expected reason.
EQUIVALENCE_OUT := $(abspath build/equivalence)

.PHONY: mutant-proofs mutant-proofs-bad queue-age-proof queue-age-proof-bad credit-reset-proof credit-reset-proof-bad

mutant-proofs: queue-age-proof credit-reset-proof
mutant-proofs-bad: queue-age-proof-bad credit-reset-proof-bad

# QUEUE AGE (MUTANT 28)
queue-age-proof:
	bash tests/equivalence/queue_age_proof.sh 2 $(EQUIVALENCE_OUT)/queue_age_slot2

# The same mutation at slot 0, the head, whose age the top reads.
queue-age-proof-bad:
	@mkdir -p $(EQUIVALENCE_OUT)
	@if bash tests/equivalence/queue_age_proof.sh 0 $(EQUIVALENCE_OUT)/queue_age_slot0 \
	    > $(EQUIVALENCE_OUT)/queue_age_slot0.log 2>&1; then \
	  cat $(EQUIVALENCE_OUT)/queue_age_slot0.log; echo "FAIL: the queue age proof passed the mutation at slot 0"; exit 1; \
	fi
	@cat $(EQUIVALENCE_OUT)/queue_age_slot0.log
	@grep -q "^FAIL queue age slot 0: counterexample$$" $(EQUIVALENCE_OUT)/queue_age_slot0.log && \
	  grep -q "^failed assertion queue_age_miter.head_age_match " $(EQUIVALENCE_OUT)/queue_age_slot0.log && \
	  ! grep -q "^failed assertion queue_age_miter.outputs_match " $(EQUIVALENCE_OUT)/queue_age_slot0.log || \
	  { echo "FAIL: the queue age proof failed for another reason"; exit 1; }
	@echo "PASS: the queue age proof finds a counterexample at slot 0"

# CREDIT FLAG RESET (MUTANT 29)
# The proof closes by k-induction at depth 4. The bad runs hold the arbiter
# in reset four edges past its own release, which moves its first cycle to
# the first one in which a bank can hold an entry. Their base case needs 16
# steps to reach it (step 12 for the queue entry, step 14 for the grants).
credit-reset-proof:
	bash tests/equivalence/credit_reset_proof.sh 0 4 $(EQUIVALENCE_OUT)/credit_reset

credit-reset-proof-bad:
	@mkdir -p $(EQUIVALENCE_OUT)
	@if bash tests/equivalence/credit_reset_proof.sh 4 16 $(EQUIVALENCE_OUT)/credit_reset_delay4 \
	    > $(EQUIVALENCE_OUT)/credit_reset_delay4.log 2>&1; then \
	  cat $(EQUIVALENCE_OUT)/credit_reset_delay4.log; echo "FAIL: the credit reset proof passed with the arbiter reset held four edges"; exit 1; \
	fi
	@cat $(EQUIVALENCE_OUT)/credit_reset_delay4.log
	@grep -q "^FAIL credit reset: counterexample$$" $(EQUIVALENCE_OUT)/credit_reset_delay4.log && \
	  grep -q "^failed assertion .*first_cycle_idle at .* step [0-9]*$$" $(EQUIVALENCE_OUT)/credit_reset_delay4.log && \
	  ! grep "^failed assertion .* step [0-9]*$$" $(EQUIVALENCE_OUT)/credit_reset_delay4.log | grep -q -v "first_cycle_idle" || \
	  { echo "FAIL: the credit reset proof failed for another reason"; exit 1; }
	@echo "PASS: the credit reset proof finds a queue entry in the first cycle of the delayed arbiter"
	@if bash tests/equivalence/credit_reset_proof.sh 4 16 $(EQUIVALENCE_OUT)/credit_reset_delay4_outputs leave-out-idle \
	    > $(EQUIVALENCE_OUT)/credit_reset_delay4_outputs.log 2>&1; then \
	  cat $(EQUIVALENCE_OUT)/credit_reset_delay4_outputs.log; echo "FAIL: the credit reset miter passed with the arbiter reset held four edges"; exit 1; \
	fi
	@cat $(EQUIVALENCE_OUT)/credit_reset_delay4_outputs.log
	@grep -q "^FAIL credit reset: counterexample$$" $(EQUIVALENCE_OUT)/credit_reset_delay4_outputs.log && \
	  grep -q "^failed assertion .*outputs_match at .* step [0-9]*$$" $(EQUIVALENCE_OUT)/credit_reset_delay4_outputs.log && \
	  ! grep "^failed assertion .* step [0-9]*$$" $(EQUIVALENCE_OUT)/credit_reset_delay4_outputs.log | grep -q -v -E "outputs_match|state_match" || \
	  { echo "FAIL: the credit reset miter failed for another reason"; exit 1; }
	@echo "PASS: the credit reset miter finds the mutant at the outputs once the arbiter reset is held four edges"
