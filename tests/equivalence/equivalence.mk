# MUTANT PROOFS
# Surviving mutants 28 and 29 of the top, each shown to be equivalent at the
# top by a check of its own. Each *-bad target passes only when its check
# fails on a bad input, and for the expected reason.
EQUIVALENCE_OUT  := $(abspath build/equivalence)
EQUIVALENCE_JOBS ?= 2

.PHONY: mutant-proofs mutant-proofs-bad queue-age-proof queue-age-proof-bad reset-watch reset-watch-bad

mutant-proofs: queue-age-proof reset-watch
mutant-proofs-bad: queue-age-proof-bad reset-watch-bad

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

# RESET WATCH (MUTANT 29)
# The RTL bench of the top with the watcher bound into the return arbiter.
# Its C++ is compiled without optimization. At -Os the compile takes about
# 50 s longer on two cores, and the twelve runs gain only about 25 s of it.
RESET_WATCH_DIR   := $(EQUIVALENCE_OUT)/reset_watch
RESET_WATCH_BENCH := $(RESET_WATCH_DIR)/obj/bench

$(RESET_WATCH_BENCH): $(wildcard rtl/*.sv tb/*.sv sim/*.v) scripts/four_state/ICGx1_ASAP7_75t_R.v designs/rob_top.json
	@mkdir -p $(RESET_WATCH_DIR)
	@rm -f $@
	@sources=$$(python3 -c "import json; d = json.load(open('designs/rob_top.json')); print(' '.join(d['files'] + d['bench']['files']))") || \
	  { echo "FAIL no sources read from designs/rob_top.json"; exit 1; }; \
	if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(EQUIVALENCE_JOBS) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	    --Mdir $(RESET_WATCH_DIR)/obj --top-module rob_top_tb -o bench \
	    sim/fakeregfile_32x46.v scripts/four_state/ICGx1_ASAP7_75t_R.v $$sources tb/arbiter_reset_watch.sv \
	    > $(RESET_WATCH_DIR)/build.log 2>&1; then \
	  grep -E "^%Error" $(RESET_WATCH_DIR)/build.log | head -n 20; \
	  echo "FAIL verilator could not build the bench (log $(RESET_WATCH_DIR)/build.log)"; exit 1; \
	fi

reset-watch: $(RESET_WATCH_BENCH)
	RESET_WATCH_JOBS=$(EQUIVALENCE_JOBS) bash tests/equivalence/reset_watch.sh $(RESET_WATCH_BENCH) $(RESET_WATCH_DIR)/runs

# The watcher moved to cycle 200 after the release in the sustained
# workload, where returns are flowing.
reset-watch-bad: $(RESET_WATCH_BENCH)
	@if RESET_WATCH_ONLY=+test=workload bash tests/equivalence/reset_watch.sh $(RESET_WATCH_BENCH) \
	    $(RESET_WATCH_DIR)/bad +reset_watch_cycle=200 > $(RESET_WATCH_DIR)/bad.log 2>&1; then \
	  cat $(RESET_WATCH_DIR)/bad.log; echo "FAIL: the reset watch passed a cycle with returns flowing"; exit 1; \
	fi
	@cat $(RESET_WATCH_DIR)/bad.log
	@grep -q "^FAIL reset watch: cycle 200 after an arbiter reset release, at [0-9.]* ns, has requests [01]*1[01]* " \
	    $(RESET_WATCH_DIR)/bad.log && \
	  grep -q "^+test=workload: BENCH PASS, seen 1, with a request or a queue entry 1$$" $(RESET_WATCH_DIR)/bad.log || \
	  { echo "FAIL: the reset watch failed for another reason"; exit 1; }
	@echo "PASS: the reset watch rejects a cycle with requests"
