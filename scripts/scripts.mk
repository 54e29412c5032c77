# ============================================================================
# scripts.mk : the project's own sign-off checks
# ============================================================================

OWN_SCRIPTS := scripts/signoff
OWN_WORK    := build/own

# Each check takes OWN_DB when it is given, else the routed database, else
# the latest stage that it can read.
OWN_DB ?=

.PHONY: signoff-own check-scan check-reset-x check-physical check-bench-figures check-own-faults

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every check runs on the database that sign-off judges, the
# threshold-voltage repair (variant eco_vt), even when an earlier one
# fails, so that one run lists all misses.
signoff-own: eco-vt
	@status=0; \
	for check in check-scan check-reset-x check-physical check-bench-figures; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check OWN_DB=$(ECO_VT_RESULTS)/6_final.odb || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-scan:
	$(OWN_SCRIPTS)/check_scan.sh $(OWN_DB) $(if $(OWN_DB),$(OWN_WORK)/scan)

check-reset-x:
	$(OWN_SCRIPTS)/check_reset_x.sh $(OWN_DB) $(if $(OWN_DB),$(OWN_WORK)/reset_x)

check-physical:
	$(OWN_SCRIPTS)/check_physical.sh $(OWN_DB) $(if $(OWN_DB),$(OWN_WORK)/physical)

# The figures come from this build's workload run. A failing bench run does
# not stop the check, which takes figures only from a workload log that
# ends in BENCH PASS.
check-bench-figures:
	-@$(MAKE) --no-print-directory bench
	$(OWN_SCRIPTS)/check_bench_figures.sh $(TB_BUILD)/test=workload.log

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
check-own-faults:
	tests/cases/own_checks/run_faults.sh $(OWN_DB)
