# ============================================================================
# eco.mk : requester-blocking ECO sources and bench
# ============================================================================

.PHONY: eco-source eco-bench eco-bench-build eco-trial-synth

ECO_SOURCE_DIR  := build/eco/source
ECO_PATCHES     := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_DESIGN      := eco/design.json
ECO_TB_BUILD    := build/eco/tb
ECO_TB_BINARY   := $(ECO_TB_BUILD)/obj/oeiras_iommu_tb
ECO_FROZEN      := $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) \
                   $(wildcard model/reference/*.sv)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The frozen rtl/, tb/ and model/ are copied and patched with no fuzz, so a
# patch that no longer matches its frozen file stops the build.
eco-source: $(ECO_SOURCE_DIR)/.patched

$(ECO_SOURCE_DIR)/.patched: $(ECO_PATCHES) $(ECO_FROZEN) eco/eco.mk
	rm -rf $(ECO_SOURCE_DIR)
	mkdir -p $(ECO_SOURCE_DIR)
	cp -r rtl tb model $(ECO_SOURCE_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  echo "patch -p1 --fuzz=0 -d $(ECO_SOURCE_DIR) -i $(CURDIR)/$$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SOURCE_DIR) -i $(CURDIR)/$$patch > $(ECO_SOURCE_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_SOURCE_DIR)/patch.log; echo "eco-source: $$patch does not apply to the frozen files"; exit 1; }; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Bench on the patched copy
# ----------------------------------------------------------------------------
ECO_TB_SOURCES  = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join(d["files"] + d["bench"]["files"]))')
ECO_TB_INCLUDES = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(" ".join("-I" + i for i in d["inc"] + d["bench"]["inc"]))')

eco-bench-build: $(ECO_TB_BINARY)

$(ECO_TB_BINARY): $(ECO_SOURCE_DIR)/.patched $(ECO_DESIGN)
	mkdir -p $(ECO_TB_BUILD)
	verilator --binary --timing -j $(TB_JOBS) --timescale 1ns/1ps -Wno-fatal \
	  --top-module oeiras_iommu_tb $(ECO_TB_INCLUDES) --Mdir $(ECO_TB_BUILD)/obj \
	  -o oeiras_iommu_tb $(ECO_TB_SOURCES) > $(ECO_TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(ECO_TB_BUILD)/build.log; exit 1; }

# Each run passes when its last line of its own is BENCH PASS
eco-bench: $(ECO_TB_BINARY)
	@python3 -c 'import json; [print(p) for p in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]]' > $(ECO_TB_BUILD)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(ECO_TB_BINARY) $$plusargs +period_ns=$(TB_PERIOD) > $(ECO_TB_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(ECO_TB_BUILD)/$$name.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO_TB_BUILD)/$$name.log; then \
	    printf '%-28s PASS %6.2f s\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-28s FAIL %6.2f s  (%s)\n' "$$name" "$$seconds" "$$last"; \
	    failed=1; \
	  fi; \
	done < $(ECO_TB_BUILD)/runs.txt; \
	grep -h '^FIGURE' $(ECO_TB_BUILD)/*.log || true; \
	exit $$failed

# ----------------------------------------------------------------------------
# Trial synthesis
# ----------------------------------------------------------------------------
# Frozen and ECO RTL against the slow-corner Liberty, one thread each, to
# count the cells that the spare cells must cover
eco-trial-synth: $(ECO_SOURCE_DIR)/.patched
	eco/trial_synth.sh frozen design.json build/eco/synth
	eco/trial_synth.sh eco $(ECO_DESIGN) build/eco/synth
