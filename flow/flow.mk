# ==============================================================================
#  flow.mk  physical flow stages, synthesis to GDS
# ==============================================================================
# Each stage runs OpenROAD-flow-scripts on its own database and is redone only
# when the content of its inputs changes: a stage's checksum file is rewritten
# only when the sums differ, and make follows that file's time.

FLOW_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_VARIANT ?= base
FLOW_WORK    ?= $(FLOW_ROOT)/build/flow
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/flow.sdc
ifndef FLOW_RTL
FLOW_RTL := $(shell python3 -c 'import json,sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json $(FLOW_ROOT) 2>/dev/null)
endif

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/oeiras_iommu/$(FLOW_VARIANT)
PLACED_ODB   = $(FLOW_RESULTS)/3_place.odb
FLOW_LOGS    = $(FLOW_WORK)/logs/asap7/oeiras_iommu/$(FLOW_VARIANT)
FLOW_SUMS    = $(FLOW_WORK)/sums/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin. SDF cells stay usable, so that the resizer can size the scan
# flops that the swap puts in; synthesis maps no flop to them.
FLOW_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*
# Fourteen threads: the run has the machine (15 cores) to itself, and with
# jemalloc the detailed route's memory stays near half of the 48 GB.
FLOW_CORES    ?= 14

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  OEIRAS_ROOT=$(FLOW_ROOT) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  VERILOG_FILES="$(FLOW_RTL)" \
  SDC_FILE=$(FLOW_SDC) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  NUM_CORES=$(FLOW_CORES)

# OpenROAD under glibc's allocator kept the detailed route's freed memory:
# run s01 peaked at 39.8 GB at eight threads. Under jemalloc (Debian's
# libjemalloc2) the first iteration of s01's route, started again at
# fourteen threads, stayed under 23.7 GB and reached 40% in 4 min 54 s
# against 9 min 53 s (run d01). Only the detailed router runs under it: the
# tree stage under jemalloc stopped with signal 11 in the timer, twice and
# at two different points, and passed under glibc (run d01). A missing
# library stops the flow rather than fall back, since fourteen threads
# under glibc would not fit.
FLOW_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ORFS_ROUTER  = test -r $(FLOW_MALLOC) || { echo "flow: $(FLOW_MALLOC) is missing (Debian package libjemalloc2)"; exit 1; }; \
  LD_PRELOAD=$(FLOW_MALLOC) $(ORFS)

FLOW_SETTINGS = $(FLOW_ROOT)/flow/config.mk $(FLOW_SDC)

# Every stage's sum also covers the ORFS command line and any variable given
# to make, so a changed setting redoes the stages from the first it reaches.
FLOW_COMMAND = $(ORFS) $(filter-out FLOW_STAGE=% FLOW_CORES=% SIGNOFF_CORES=% CI_%,$(MAKEOVERRIDES))

# ------------------------------------------------------------------------------
#  Stage inputs
# ------------------------------------------------------------------------------
SYNTH_INPUTS     = $(FLOW_SETTINGS) $(FLOW_RTL)
FLOORPLAN_INPUTS = $(FLOW_SETTINGS) $(FLOW_RESULTS)/1_synth.odb \
                   $(addprefix $(FLOW_ROOT)/flow/,pins.tcl scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl)
PLACE_INPUTS     = $(FLOW_SETTINGS) $(FLOW_RESULTS)/2_floorplan.odb \
                   $(addprefix $(FLOW_ROOT)/flow/,free_rows.tcl global_place_post.tcl scan_stitch.tcl spares.tcl)
CTS_INPUTS       = $(FLOW_SETTINGS) $(FLOW_RESULTS)/3_place.odb \
                   $(addprefix $(FLOW_ROOT)/flow/,cts_pre.tcl cts_post.tcl clock_leaves.tcl port_skew.tcl scan_reorder.tcl eco_scan_ports.tcl)
ROUTE_INPUTS     = $(FLOW_SETTINGS) $(FLOW_RESULTS)/4_cts.odb \
                   $(addprefix $(FLOW_ROOT)/flow/,grt_pre.tcl grt_post.tcl clock_leaves.tcl port_skew.tcl eco_scan_ports.tcl)
FINAL_INPUTS     = $(FLOW_SETTINGS) $(FLOW_RESULTS)/5_route.odb $(FLOW_ROOT)/flow/final_pre.tcl

# $(1) stage, $(2) its inputs
define flow_sum
$(FLOW_SUMS)/$(1).sum: $(filter $(FLOW_RESULTS)/%,$(2)) FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' '$$(FLOW_COMMAND)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_sum,synth,$(SYNTH_INPUTS)))
$(eval $(call flow_sum,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call flow_sum,place,$(PLACE_INPUTS)))
$(eval $(call flow_sum,cts,$(CTS_INPUTS)))
$(eval $(call flow_sum,route,$(ROUTE_INPUTS)))
$(eval $(call flow_sum,final,$(FINAL_INPUTS)))

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
#  Stages
# ------------------------------------------------------------------------------
.PHONY: synth floorplan place cts route final

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_SUMS)/synth.sum
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL files (design.json)"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_SUMS)/floorplan.sum
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_SUMS)/place.sum
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_SUMS)/cts.sum
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_SUMS)/route.sum
	$(ORFS) do-5_1_grt
	$(ORFS_ROUTER) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_SUMS)/final.sum
	$(ORFS) do-finish do-gds

# The final database is written by the same step as the GDS.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.gds
	@test -s $@

# ------------------------------------------------------------------------------
#  Reports and pictures
# ------------------------------------------------------------------------------
FLOW_STAGE ?= 3_place
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/oeiras_iommu/$(FLOW_VARIANT)

.PHONY: flow-report
flow-report: $(FLOW_RESULTS)/$(FLOW_STAGE).odb
	rm -f $(FLOW_REPORTS)/flow_$(FLOW_STAGE).txt
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/report_place.tcl FLOW_REPORT_STAGE=$(FLOW_STAGE) \
	  RUN_LOG_NAME_STEM=flow_$(FLOW_STAGE)
	@test -s $(FLOW_REPORTS)/flow_$(FLOW_STAGE).txt

FLOW_IMAGE ?= $(FLOW_REPORTS)/$(FLOW_STAGE).png

.PHONY: flow-image
flow-image: $(FLOW_RESULTS)/$(FLOW_STAGE).odb
	IMAGE_ODB=$< IMAGE_RECTS=$(FLOW_REPORTS)/$(FLOW_STAGE).rects \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/layout_image.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/layout_image.py $(FLOW_REPORTS)/$(FLOW_STAGE).rects $(FLOW_IMAGE)

# Global-route usage per gcell, worst of CONGESTION_LAYERS (M2 to M7 unset)
FLOW_CONGESTION_IMAGE ?= $(FLOW_REPORTS)/$(FLOW_STAGE)_congestion.png

.PHONY: flow-congestion
flow-congestion: $(FLOW_RESULTS)/$(FLOW_STAGE).odb
	CONGESTION_ODB=$< CONGESTION_OUT=$(FLOW_REPORTS)/$(FLOW_STAGE).gcells \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/flow/congestion_image.tcl
	$(PYTHON_EXE) $(FLOW_ROOT)/flow/congestion_image.py $(FLOW_REPORTS)/$(FLOW_STAGE).gcells $(FLOW_CONGESTION_IMAGE)

.PHONY: flow-ir
flow-ir: $(FLOW_RESULTS)/$(FLOW_STAGE).odb
	rm -f $(FLOW_REPORTS)/flow_ir_$(FLOW_STAGE).txt
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/ir_estimate.tcl FLOW_REPORT_STAGE=$(FLOW_STAGE) \
	  RUN_LOG_NAME_STEM=flow_ir_$(FLOW_STAGE)
	@test -s $(FLOW_REPORTS)/flow_ir_$(FLOW_STAGE).txt

# ------------------------------------------------------------------------------
#  Routed repair
# ------------------------------------------------------------------------------
# The repair reads sign-off's own extraction of the routed database, and
# writes the ECO variant, whose final report and GDS ORFS then makes.
ECO_VARIANT  = eco
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/oeiras_iommu/$(ECO_VARIANT)
ECO_SIGNOFF  = $(FLOW_ROOT)/build/signoff/eco_parasitics
# The repaired nets alone, or every net (ECO_ROUTE = all), are routed again.
# The repair times paths as it goes, so it runs under glibc's allocator
# (run d01), where eight router threads took up to 42.1 GB (run s01).
ECO_CORES   ?= 8
ECO_ROUTE   ?= changed
# The changed nets' scratch route holds only windows this many um beyond
# their pins and guides.
ECO_ROUTE_MARGIN ?= 10
# Scratch routes at most: each after the first routes again the kept nets
# that the router or its check of the merged wires named beside a routed net.
ECO_ROUTE_ATTEMPTS ?= 6
# Last iteration of a scratch route that holds kept wires.
ECO_ROUTE_END_ITER ?= 8
# Scratch routes after the router's check of the merged wires, each routing
# the kept nets that it names beside a routed net. They did not converge in
# trial er03, so none is run.
ECO_ROUTE_CHECK_ROUNDS ?= 0
# Corner spacings between routed and kept wires that the router's check
# names are mended by line-end patches on the routed nets
# (flow/eco_route_patch.tcl), and their tiles are checked again.
ECO_ROUTE_PATCH ?= 1
ECO_INPUTS   = $(FLOW_SETTINGS) $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds \
               $(FLOW_ROOT)/flow/eco.tcl $(FLOW_ROOT)/flow/port_skew.tcl $(FLOW_ROOT)/flow/port_skew_registers.tcl $(FLOW_ROOT)/flow/axi_balance.tcl \
               $(FLOW_ROOT)/flow/final_pre.tcl $(FLOW_ROOT)/flow/flow.mk \
               $(FLOW_ROOT)/flow/eco_estimate.tcl $(FLOW_ROOT)/flow/eco_scan_ports.tcl $(FLOW_ROOT)/flow/spef_merge.py \
               $(FLOW_ROOT)/flow/eco_route.tcl $(FLOW_ROOT)/flow/eco_route_window.tcl $(FLOW_ROOT)/flow/eco_route_scratch.tcl \
               $(FLOW_ROOT)/flow/eco_route_check.tcl $(FLOW_ROOT)/flow/eco_route_patch.tcl

$(eval $(call flow_sum,eco,$(ECO_INPUTS)))

# Sign-off's extraction of the routed database (variant base, named on
# the command line) is made again only when that database changes.
ECO_PARASITICS_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds
$(eval $(call flow_sum,eco_parasitics,$(ECO_PARASITICS_INPUTS)))

$(ECO_SIGNOFF)/parasitics/SS.spef: $(FLOW_SUMS)/eco_parasitics.sum
	cd $(FLOW_ROOT) && signoff run signoff/oeiras_iommu.toml -D variant=$(FLOW_VARIANT) \
	  --only parasitics -j 2 --out $(ECO_SIGNOFF)
	@test -s $(ECO_SIGNOFF)/parasitics/SS.spef -a -s $(ECO_SIGNOFF)/parasitics/FF.spef

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds

# The repair up to detailed routing alone, written to variant eco_placed:
# its log gives the placed repair's timing on the extraction and the
# estimate of the changed nets.
.PHONY: eco-placed
eco-placed: $(ECO_SIGNOFF)/parasitics/SS.spef $(FLOW_SUMS)/eco.sum
	rm -rf $(FLOW_WORK)/results/asap7/oeiras_iommu/eco_placed
	$(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco_placed \
	  ECO_RESULTS=$(FLOW_WORK)/results/asap7/oeiras_iommu/eco_placed ECO_ROUTE=$(ECO_ROUTE) \
	  ECO_STOP_BEFORE_ROUTE=1 \
	  ECO_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/SS.spef \
	  ECO_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/FF.spef

$(ECO_RESULTS)/6_final.gds: $(FLOW_SUMS)/eco.sum $(ECO_SIGNOFF)/parasitics/SS.spef
	rm -rf $(ECO_RESULTS)
	$(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_ROUTE=$(ECO_ROUTE) ECO_ROUTE_MALLOC=$(FLOW_MALLOC) \
	  ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
	  ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) ECO_ROUTE_CHECK_ROUNDS=$(ECO_ROUTE_CHECK_ROUNDS) \
	  ECO_ROUTE_PATCH=$(ECO_ROUTE_PATCH) \
	  ECO_SPEF_SLOW=$(ECO_SIGNOFF)/parasitics/SS.spef \
	  ECO_SPEF_FAST=$(ECO_SIGNOFF)/parasitics/FF.spef
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# The changed-net route's window crop against a planted cut pin, on the
# last routed repair's scratch folder.
.PHONY: eco-route-faults
eco-route-faults:
	tests/cases/eco_route/run.sh $(ECO_RESULTS)/eco_route $(FLOW_ROOT)/build/eco_route_faults
