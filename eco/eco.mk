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

# ----------------------------------------------------------------------------
# Netlist patch into the start database
# ----------------------------------------------------------------------------
# The late RTL is synthesized with the flow's own settings as variant late,
# its cones are compared with the frozen synthesis, and the changed and new
# ones are copied into the start database. ECO_START is the signed-off
# routed database unless named, with its SDC beside it.
.PHONY: late-synth late-measure late-change-place late-change-check late-change-faults late-change-counts

LATE_VARIANT   := late
LATE_WORK      := build/eco/late
LATE_RESULTS    = $(FLOW_WORK)/results/asap7/oeiras_iommu/$(LATE_VARIANT)
LATE_NETLIST    = $(LATE_RESULTS)/1_2_yosys.v
ECO_START      ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_SDC  ?= $(basename $(ECO_START)).sdc
LATE_FROZEN    ?= $(dir $(ECO_START))1_2_yosys.v
LATE_POINTS    := eco/late_points.txt
LATE_CORES     ?= 2
LATE_RTL        = $(shell python3 -c 'import json; print(" ".join("$(CURDIR)/" + f for f in json.load(open("$(ECO_DESIGN)"))["files"]))')
LATE_SCRIPTS   := eco/late_cones.py eco/late_netlist.py

LATE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  OEIRAS_ROOT=$(FLOW_ROOT) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(LATE_VARIANT) \
  SDC_FILE=$(FLOW_SDC) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  NUM_CORES=$(LATE_CORES)

late-synth: $(LATE_NETLIST)

# The patched copy is made again whenever this file changes, so synthesis
# follows a sum of the sources' content and not their times.
$(LATE_WORK)/synth.sum: $(ECO_SOURCE_DIR)/.patched FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(LATE_ORFS)'; sha256sum $(LATE_RTL) $(FLOW_SETTINGS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LATE_NETLIST): $(LATE_WORK)/synth.sum
	$(LATE_ORFS) VERILOG_FILES="$(LATE_RTL)" do-yosys-canonicalize do-yosys do-1_synth

late-measure: $(LATE_WORK)/match.json

$(LATE_WORK)/match.json: $(LATE_FROZEN) $(LATE_NETLIST) $(LATE_SCRIPTS)
	mkdir -p $(LATE_WORK)
	python3 eco/late_cones.py measure $(LATE_FROZEN) $(LATE_NETLIST) $(LATE_WORK)

$(LATE_WORK)/start.dump: $(ECO_START) flow/late_dump.tcl eco/late_start.tcl
	mkdir -p $(LATE_WORK)
	ECO_START=$(abspath $(ECO_START)) LATE_DUMP=$(abspath $@) OEIRAS_ROOT=$(CURDIR) \
	  openroad -no_init -no_splash -exit eco/late_start.tcl > $(LATE_WORK)/start_dump.log 2>&1

# The patch rewrites the start at the points of LATE_POINTS, then copies
# from the late netlist the cone ends that the points leave unproven.
$(LATE_WORK)/patch.tcl: $(LATE_WORK)/match.json $(LATE_WORK)/start.dump $(LATE_POINTS) eco/late_patch.py \
                        eco/late_rectify.py $(LATE_SCRIPTS)
	python3 eco/late_patch.py $(LATE_NETLIST) $(LATE_WORK)/match.json $(LATE_WORK)/start.dump $(LATE_POINTS) $@

late-change-place: $(LATE_RESULTS)/late_placed.odb

$(LATE_RESULTS)/late_placed.odb: $(LATE_WORK)/patch.tcl flow/late_change.tcl flow/late_dump.tcl
	rm -f $@
	$(LATE_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/late_change.tcl RUN_LOG_NAME_STEM=late_change \
	  ECO_START=$(abspath $(ECO_START)) ECO_START_SDC=$(abspath $(ECO_START_SDC)) \
	  LATE_PATCH=$(abspath $(LATE_WORK)/patch.tcl)
	@test -s $@

# Changed and new cone ends are proven against the late netlist, and every
# other one must be as in the start database.
late-change-check: $(LATE_RESULTS)/late_placed.odb
	python3 eco/late_cones.py check $(LATE_NETLIST) $(LATE_WORK)/start.dump \
	  $(LATE_RESULTS)/late_placed.dump $(LATE_WORK)/match.json $(LATE_WORK)/check

# The check must fail on each fault planted in a copy of the patched dump.
late-change-faults: late-change-check
	tests/cases/late_check_bad_input.sh $(LATE_WORK) $(LATE_NETLIST) $(LATE_RESULTS)/late_placed.dump

# Cells, flops, clock gates, removed cells and changed nets by unit
late-change-counts: $(LATE_RESULTS)/late_placed.odb
	python3 eco/late_counts.py $(LATE_WORK)/start.dump $(LATE_RESULTS)/late_placed.dump \
	  $(LATE_RESULTS)/late_touched.txt $(LATE_WORK)/patch.modules.json
