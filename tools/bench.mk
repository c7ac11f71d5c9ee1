# ONE RUN
# The bench's RTL runs in the four-state simulator beside the sign-off bench check's two-state runs.
# make bench-sim BENCH_PLUSARGS='+test=apb +seed=1 +period_ns=0.909' [BENCH_OUT=build/bench_sim]
BENCH_THREADS ?= 4
BENCH_SEED ?= 1
BENCH_OUT ?= build/bench_sim
BENCH_PLUSARGS ?= +test=apb +seed=1
BENCH_NAME ?= $(subst =,_,$(subst +,,$(subst $(space),_,$(BENCH_PLUSARGS))))
space := $(subst ,, )

.PHONY: bench-sim
bench-sim:
	mkdir -p $(BENCH_OUT)
	{ echo "-y $(CURDIR)/tb/models"; echo "+libext+.sv"; \
	  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' \
	  | sed 's|^|$(CURDIR)/|'; } > $(BENCH_OUT)/files.f
	cd $(BENCH_OUT) && poppy sim -f files.f --top sheathbill_pb_tb --timescale 1ns/1ps --threads $(BENCH_THREADS) \
	  --build-threads $(BENCH_THREADS) --cache cache --seed $(BENCH_SEED) $(BENCH_PLUSARGS) > $(BENCH_NAME).log 2>&1; \
	  status=$$?; grep -E '^(test |the sweep|BENCH)' $(BENCH_NAME).log; \
	  echo "exit status $$status, $$(grep -c 'assertion failed' $(BENCH_NAME).log) failed assertions (log $(BENCH_OUT)/$(BENCH_NAME).log)"; \
	  exit $$status

# EVERY RUN
# Every run of design.json in the four-state simulator, BENCH_JOBS side by side with BENCH_THREADS threads each, with
# the first clock's period added last as the sign-off bench check adds it. Each run has its own folder and log, and
# summary.txt holds the table. A run fails on a non-zero exit, a failed assertion, BENCH FAIL or no BENCH PASS line.
BENCH_JOBS ?= 2
BENCH_ALL_OUT ?= build/bench_sim_all
BENCH_ROOT ?= .
BENCH_TIMEOUT ?= 1800

.PHONY: bench-sim-all
bench-sim-all:
	rm -rf $(BENCH_ALL_OUT)
	python3 tools/bench_sim_runs.py --root $(BENCH_ROOT) --out $(BENCH_ALL_OUT) --jobs $(BENCH_JOBS) \
	  --threads $(BENCH_THREADS) --seed $(BENCH_SEED) --timeout $(BENCH_TIMEOUT)

# PLANTED FAULT
# The patch is applied to a copy of the sources, and the run must fail on the member-gate assertion of pb_bank_state
# after the reset has been released. Any other outcome, a pass included, fails the target.
BENCH_FAULT ?= tests/faults/member_row_no_reset.patch
BENCH_FAULT_RUN ?= +test=reset_core +seed=1
BENCH_FAULT_OUT ?= build/bench_sim_fault

.PHONY: bench-sim-fault
bench-sim-fault:
	rm -rf $(BENCH_FAULT_OUT)
	mkdir -p $(BENCH_FAULT_OUT)/src
	cp -r design.json rtl tb $(BENCH_FAULT_OUT)/src/
	patch -p1 --quiet -d $(BENCH_FAULT_OUT)/src < $(BENCH_FAULT)
	python3 tools/bench_sim_runs.py --root $(BENCH_FAULT_OUT)/src --out $(BENCH_FAULT_OUT) --runs '$(BENCH_FAULT_RUN)' \
	  --jobs 1 --threads $(BENCH_THREADS) --seed $(BENCH_SEED) --timeout $(BENCH_TIMEOUT); test $$? -eq 1
	grep -h -A1 'pb_bank_state.sv:[0-9]*: .*assertion failed' $(BENCH_FAULT_OUT)/*.log \
	  | grep -E 'Time: [1-9][0-9]* .*g_member_slot\[[0-9]+\]\.g_member_row\[[0-9]+\]' > $(BENCH_FAULT_OUT)/member_gate.txt \
	  || { echo "the run did not fail on the member-gate assertion after reset"; exit 1; }
	@echo "member-gate assertion failed $$(wc -l < $(BENCH_FAULT_OUT)/member_gate.txt) times after reset, first:"
	@head -1 $(BENCH_FAULT_OUT)/member_gate.txt
