# The bench's RTL runs in the four-state simulator, one run at a time, beside the sign-off bench check's two-state
# runs. make bench-sim BENCH_PLUSARGS='+test=apb +seed=1 +period_ns=0.909' [BENCH_OUT=build/bench_sim]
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
