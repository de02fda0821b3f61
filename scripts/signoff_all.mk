# MAKE SIGNOFF
# Every level from a clean checkout to GDS, then signoff at each level and the
# project's own checks. `make signoff` runs this file with make -k -j, so that
# independent steps run side by side:
#
#   CPUs 0-11 (12 threads, the pinned count of both flows)
#     bank_views    rob_bank to GDS and its views, the three Liberty corners
#                   side by side, each in an OpenROAD run of its own
#     top_flow      rob_top to GDS on those views
#     top_signoff   signoff at the top (-j 8, CPUs 0-8)
#     views         the hand-off views of both levels, read back (CPUs 9-11)
#   CPUs 12-14
#     mutant_proofs, mutant_proofs_bad   at the start, beside bank_views
#     bank_signoff  signoff at the bank (-j 3), beside top_flow
#     top_views     signoff's parasitics group alone at the top, whose final
#                   netlist, database and extracted parasitics the own
#                   checks read while the whole top signoff runs
#     checks, checks_bad  beside top_signoff
#
# At most 15 threads run at once. Memory peaks in the top's detailed route
# (26 GB in the eighth run) beside the bank's signoff.
#
# Each step writes build/signoff_all/STEP.log and STEP.status (scripts/
# signoff_step.sh). A step whose needed steps did not pass is skipped and
# counts as a failure. The summary lists every step with its wall time and
# fails if any step did not pass.
SHELL := /bin/bash
OUT   := build/signoff_all
STEP  := bash scripts/signoff_step.sh $(OUT)
# Each step's make runs on its own, without this file's -j and -k: the top's
# stages must run one after another, and a failed stage must stop its step.
SUBMAKE := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory

# After a change that moves the sign-off figures, SIGNOFF_RECORD=--record
# renews runs/signoff.csv from both levels' whole runs.
SIGNOFF_RECORD ?=

FLOW_CPUS  := 0-11
SIGN_CPUS  := 0-8
VIEW_CPUS  := 9-11
SIDE_CPUS  := 12-14
STEPS      := mutant_proofs mutant_proofs_bad bank_views bank_signoff top_flow top_views top_signoff views checks checks_bad
TOP_STAGES := top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-eco2 top-final

.PHONY: summary $(STEPS)
summary: $(STEPS)
	@bash scripts/signoff_summary.sh $(OUT) $(STEPS)

mutant_proofs:
	@$(STEP) $@ $(SIDE_CPUS) - $(SUBMAKE) mutant-proofs

mutant_proofs_bad: mutant_proofs
	@$(STEP) $@ $(SIDE_CPUS) - $(SUBMAKE) mutant-proofs-bad

bank_views:
	@$(STEP) $@ $(FLOW_CPUS) - bash -c '$(SUBMAKE) -f flow/flow.mk bank-gds && $(SUBMAKE) -j 3 -f flow/flow.mk bank-views'

# After the mutant proofs too, which share its CPUs.
bank_signoff: bank_views mutant_proofs_bad
	@$(STEP) $@ $(SIDE_CPUS) bank_views signoff run signoff/rob_bank.toml -j 3 $(SIGNOFF_RECORD) --out build/signoff/rob_bank

top_flow: bank_views
	@$(STEP) $@ $(FLOW_CPUS) bank_views $(SUBMAKE) $(TOP_STAGES)

# The top's levels item reads the bank's whole run, so the top's signoff
# follows it.
top_views: top_flow bank_signoff
	@$(STEP) $@ $(SIDE_CPUS) top_flow signoff run signoff/rob_top.toml --only parasitics -j 3 \
	  --out build/signoff/rob_top_views

top_signoff: top_flow bank_signoff
	@$(STEP) $@ $(SIGN_CPUS) top_flow,bank_signoff signoff run signoff/rob_top.toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/rob_top

views: top_flow
	@$(STEP) $@ $(VIEW_CPUS) top_flow $(SUBMAKE) views VIEW_CPUS=$(VIEW_CPUS)

checks: top_views bank_signoff
	@$(STEP) $@ $(SIDE_CPUS) top_views,bank_signoff $(SUBMAKE) -k checks \
	  CHECK_TOP_DIR=$(abspath build/signoff/rob_top_views)

checks_bad: checks
	@$(STEP) $@ $(SIDE_CPUS) top_views,bank_signoff $(SUBMAKE) -k checks-bad \
	  CHECK_TOP_DIR=$(abspath build/signoff/rob_top_views)
