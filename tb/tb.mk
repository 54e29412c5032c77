# ============================================================================
# tb.mk : testbench build and runs with Verilator
# ============================================================================

.PHONY: bench bench-build

TB_BUILD   := build/tb
TB_BINARY  := $(TB_BUILD)/obj/oeiras_iommu_tb
TB_PERIOD  := 1.0
TB_JOBS    := 2

# Sources and runs come from design.json, so the bench here and in sign-off
# build the same files and repeat the same runs
TB_SOURCES  = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
TB_INCLUDES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join("-I" + i for i in d["inc"] + d["bench"]["inc"]))')

bench-build: $(TB_BINARY)

$(TB_BINARY): design.json $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) $(wildcard model/reference/*.sv)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps -Wno-fatal \
	  --top-module oeiras_iommu_tb $(TB_INCLUDES) --Mdir $(TB_BUILD)/obj \
	  -o oeiras_iommu_tb $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(TB_BUILD)/build.log; exit 1; }

# Each run passes when its last line of its own is BENCH PASS
bench: $(TB_BINARY)
	@python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(TB_BUILD)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) $$plusargs +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(TB_BUILD)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(TB_BUILD)/$$name.log; then \
	    printf '%-28s PASS %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-28s FAIL %6.2f s  (%s)\n' "$$name" "$$seconds" "$$last"; \
	    failed=1; \
	  fi; \
	done < $(TB_BUILD)/runs.txt; \
	grep -h '^FIGURE' $(TB_BUILD)/*.log || true; \
	exit $$failed
