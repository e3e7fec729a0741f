# TESTBENCH
# The file lists and the runs come from design.json, so sign-off and make build the same bench.
BENCH_DIR     := build/bench
BENCH_SIM     := $(BENCH_DIR)/obj/rxv_tb
BENCH_PERIOD  := 1.0
BENCH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_MACROS  := $(wildcard tb/macros/*.v)
BENCH_CELLS   := $(BENCH_DIR)/cells.v

.PHONY: bench bench-build

bench-build: $(BENCH_SIM)

# The clock gate wrapper holds a kit cell, simulated here by the project's own model of it.
$(BENCH_CELLS): scripts/asap7_icg.v
	mkdir -p $(BENCH_DIR)
	sed 's/^module asap7_icg/module ICGx1_ASAP7_75t_R/' $< > $@

$(BENCH_SIM): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MACROS) $(BENCH_CELLS) design.json
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module rxv_tb \
	  --Mdir $(BENCH_DIR)/obj -o rxv_tb $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_MACROS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_SIM)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  timeout 120 $(BENCH_SIM) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-28s %s\n' "$$name" "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	end=$$(date +%s.%N); \
	printf 'bench runs took %.1f s\n' $$(echo "$$end - $$start" | bc); \
	exit $$failed
