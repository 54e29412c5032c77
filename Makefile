# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL          := /bin/bash
CONFIG         := signoff/oeiras_iommu.toml
ECO_CONFIG     := signoff/oeiras_iommu_eco.toml
# make signoff has the machine to itself: sign-off takes twelve threads, and
# its own checks run beside it.
SIGNOFF_CORES  ?= 12

.PHONY: all help ci ci-function ci-early ci-targets signoff signoff-own

all: help

help:
	@echo "make bench      testbench runs on the RTL (Verilator)"
	@echo "make model      Murphi models of the invalidation protocol and bank pipeline"
	@echo "make place      synthesis, floorplan and global placement"
	@echo "make final      the flow to the routed database and GDS"
	@echo "make eco-source the requester-blocking ECO's patched sources"
	@echo "make eco-bench  testbench runs on the ECO's patched sources"
	@echo "make ci         the checks that CI runs"
	@echo "make signoff    everything from a clean checkout to GDS, then sign-off"
	@echo "make handoff    the hand-off views of the routed block in build/handoff"

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
-include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/eco_vt.mk
include eco/eco.mk
include flow/handoff.mk
-include scripts/scripts.mk

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Function checks need only the sources. Coverage joined at RTL freeze.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The function checks run beside the flow, six threads and eight.
CI_SIGNOFF_CORES ?= 6
CI_FLOW_CORES    ?= 8

# The flow is started without -j, since ORFS would run its synthesis steps
# side by side under a job server.
ci:
	@$(MAKE) --no-print-directory ci-function SIGNOFF_CORES=$(CI_SIGNOFF_CORES) & function=$$!; \
	$(MAKE) --no-print-directory ci-early ci-targets SIGNOFF_CORES=$(CI_SIGNOFF_CORES) FLOW_CORES=$(CI_FLOW_CORES); flow=$$?; \
	wait $$function; function=$$?; \
	echo "ci: function checks exit $$function, flow checks exit $$flow"; \
	test $$function -eq 0 && test $$flow -eq 0

# The ECO's configuration judges the patched sources in the same way, so a
# landing that breaks its function, its bench or the fit of its patches to
# the frozen files fails too.
ci-function: eco-source
	signoff run $(CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff-ci-function; frozen=$$?; \
	signoff run $(ECO_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff-ci-eco-function; eco=$$?; \
	echo "ci-function: frozen configuration exit $$frozen, ECO configuration exit $$eco"; \
	test $$frozen -eq 0 && test $$eco -eq 0

ci-early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(SIGNOFF_CORES) --out build/signoff-ci-early

ci-targets: place
	scripts/check_targets.tcl $(PLACED_ODB)
	tests/cases/check_targets_bad_input.sh $(PLACED_ODB)
	tests/cases/spef_merge/run.sh
	tests/cases/handoff/run.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Sign-off judges the threshold-voltage repair (variant eco_vt) of the
# routed repair (variant eco) of the routed database (variant base). The
# own checks run beside it, and either failure fails the target. The run
# writes its figures to runs/signoff.csv (--record), to be committed with
# the run's record: compared with an earlier build's figures instead, the
# record check fails on any flow change that moves them by 2%.
signoff: eco-vt
	@$(MAKE) --no-print-directory signoff-own > build/signoff-own.log 2>&1 & own=$$!; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --record --out build/signoff/oeiras_iommu; status=$$?; \
	wait $$own; own_status=$$?; \
	cat build/signoff-own.log; \
	echo "signoff: sign-off exit $$status, own checks exit $$own_status"; \
	test $$status -eq 0 && test $$own_status -eq 0
