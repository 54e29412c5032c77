# ==============================================================================
#  handoff.mk  hand-off views of the routed block
# ==============================================================================
# make handoff writes every view into build/handoff from the routed database
# of HANDOFF_VARIANT, by default the variant that sign-off judges. Give
# other values in the environment, not on make's command line, since
# command-line values reach every sub-make.

# The ECO database is extracted under its own sign-off configuration.
HANDOFF_CONFIG  ?= $(CONFIG)
ifndef HANDOFF_VARIANT
HANDOFF_VARIANT := $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb")).get("vars", {}).get("variant", ""))' $(FLOW_ROOT)/$(HANDOFF_CONFIG))
endif
HANDOFF_OUT     ?= $(FLOW_ROOT)/build/handoff
HANDOFF_LOGS     = $(HANDOFF_OUT)/logs
HANDOFF_SCRIPTS  = $(FLOW_ROOT)/flow
HANDOFF_CHECKS   = $(FLOW_ROOT)/scripts
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift

# The routed database and GDS are the flow's own, which the flow rules make
# when they are missing. HANDOFF_RESULTS can name a layout elsewhere, which
# sign-off cannot extract, so HANDOFF_PARASITICS must then name its
# extraction too.
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/asap7/oeiras_iommu/$(HANDOFF_VARIANT)
HANDOFF_ODB      = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS      = $(HANDOFF_RESULTS)/6_final.gds

# The flow writes the final database in the step that writes the GDS.
ifneq ($(HANDOFF_ODB),$(FLOW_RESULTS)/6_final.odb)
$(HANDOFF_ODB): $(HANDOFF_GDS)
	@test -s $@
endif

# Sign-off empties its output folder, so its extraction has a folder of its
# own beside the views.
HANDOFF_EXTRACTION  = $(FLOW_ROOT)/build/handoff_extraction
HANDOFF_PARASITICS ?= $(HANDOFF_EXTRACTION)/parasitics

HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

HANDOFF_LAYOUT  = $(addprefix $(HANDOFF_OUT)/oeiras_iommu,.def .v .pg.v .lef _pins.csv _scan.txt)
HANDOFF_SPEF    = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/oeiras_iommu_$(corner).spef)
HANDOFF_SDC     = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/oeiras_iommu_$(mode).sdc)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/oeiras_iommu_$(corner).lib)
HANDOFF_VIEWS   = $(HANDOFF_OUT)/oeiras_iommu.gds $(HANDOFF_LAYOUT) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBERTY)

.PHONY: handoff handoff-variant handoff-check handoff-views

handoff: handoff-variant $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)
	@echo "handoff: views of variant $(HANDOFF_VARIANT) from $(HANDOFF_ODB) in $(HANDOFF_OUT)"

handoff-variant:
	@test -n "$(HANDOFF_VARIANT)" || { echo "handoff: no variant in HANDOFF_VARIANT or in [vars] of $(HANDOFF_CONFIG)"; exit 1; }

# ------------------------------------------------------------------------------
#  Sign-off's extraction
# ------------------------------------------------------------------------------
# Sign-off reads the variant's layout from its own [files] entry, which
# must be the database that the views are written from.
HANDOFF_SIGNOFF_ODB = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb")).get("files", {}).get("odb", "").replace("$$variant", sys.argv[2]))' \
                        $(FLOW_ROOT)/$(HANDOFF_CONFIG) "$(HANDOFF_VARIANT)")

$(HANDOFF_EXTRACTION)/parasitics/SS.spef: $(HANDOFF_ODB) $(HANDOFF_GDS)
	@cd $(FLOW_ROOT) && test -n "$(HANDOFF_SIGNOFF_ODB)" && \
	  test "$$(realpath -e $(HANDOFF_SIGNOFF_ODB))" = "$$(realpath -e $(HANDOFF_ODB))" || \
	  { echo "handoff: sign-off would extract '$(HANDOFF_SIGNOFF_ODB)', not $(HANDOFF_ODB); give its extraction in HANDOFF_PARASITICS"; exit 1; }
	cd $(FLOW_ROOT) && signoff run $(HANDOFF_CONFIG) -D variant=$(HANDOFF_VARIANT) \
	  --only parasitics -j 1 --out $(HANDOFF_EXTRACTION)
	@for corner in $(HANDOFF_CORNERS); do test -s $(@D)/$$corner.spef || exit 1; done

$(HANDOFF_EXTRACTION)/parasitics/TT.spef $(HANDOFF_EXTRACTION)/parasitics/FF.spef: $(HANDOFF_EXTRACTION)/parasitics/SS.spef
	@test -s $@

$(HANDOFF_OUT)/oeiras_iommu_%.spef: $(HANDOFF_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
#  Layout, netlists, abstract, pins and scan
# ------------------------------------------------------------------------------
$(HANDOFF_OUT)/oeiras_iommu.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT) &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_layout.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_OUT) \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_layout.tcl > $(HANDOFF_LOGS)/layout.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/layout.log; rm -f $(HANDOFF_LAYOUT); exit 1; }
	@tail -1 $(HANDOFF_LOGS)/layout.log

# ------------------------------------------------------------------------------
#  Constraints and timing models
# ------------------------------------------------------------------------------
# Each SDC is written at the slow corner, where the port budgets bind.
$(HANDOFF_OUT)/oeiras_iommu_%.sdc: $(FLOW_ROOT)/constraints/%.sdc $(HANDOFF_ODB) $(HANDOFF_PARASITICS)/SS.spef \
                                   $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_SCRIPTS)/handoff_corner.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_CORNER=SS HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_PARASITICS)/SS.spef \
	  HANDOFF_MODE_SDC=$< HANDOFF_SDC=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/sdc_$*.log; rm -f $@; exit 1; }
	@grep -E '^worst slack' $(HANDOFF_LOGS)/sdc_$*.log

# One session a corner, from the stand-alone functional SDC
$(HANDOFF_OUT)/oeiras_iommu_%.lib: $(HANDOFF_OUT)/oeiras_iommu_func.sdc $(HANDOFF_ODB) $(HANDOFF_PARASITICS)/%.spef \
                                   $(HANDOFF_SCRIPTS)/handoff_model.tcl $(HANDOFF_SCRIPTS)/handoff_corner.tcl
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_PARASITICS)/$*.spef \
	  HANDOFF_SDC=$< HANDOFF_MODEL_SDC=$(HANDOFF_LOGS)/model_$*.sdc HANDOFF_LIBERTY=$@ \
	  $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/handoff_model.tcl > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/model_$*.log; rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
define HANDOFF_CHECK
$(HANDOFF_CHECKS)/check_pins.tcl $(HANDOFF_OUT)/oeiras_iommu_pins.csv $(HANDOFF_OUT)/oeiras_iommu.lef
$(HANDOFF_CHECKS)/check_sdc.tcl $(HANDOFF_SDC)
$(HANDOFF_CHECKS)/check_liberty.tcl $(HANDOFF_LIBERTY)
$(HANDOFF_CHECKS)/check_scan_netlist.tcl $(HANDOFF_OUT)/oeiras_iommu_scan.txt $(HANDOFF_OUT)/oeiras_iommu.v
endef

# The checks alone, on views already built
handoff-check:
	$(HANDOFF_CHECK)

# ------------------------------------------------------------------------------
#  Committed views
# ------------------------------------------------------------------------------
# The small text views are kept in views/, where sign-off compares them with
# a fresh build. Copy them only from a layout that has signed off.
HANDOFF_COMMITTED = $(HANDOFF_OUT)/oeiras_iommu.lef $(HANDOFF_OUT)/oeiras_iommu_pins.csv \
                    $(HANDOFF_OUT)/oeiras_iommu_scan.txt $(HANDOFF_SDC) $(HANDOFF_LIBERTY)

handoff-views: handoff
	mkdir -p $(FLOW_ROOT)/views
	cp $(HANDOFF_COMMITTED) $(FLOW_ROOT)/views/
