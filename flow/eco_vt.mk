# ==============================================================================
#  eco_vt.mk  second routed repair: threshold-voltage swaps only
# ==============================================================================
# Reads sign-off's extraction of the routed repair (variant eco) at its
# three corners, swaps flavours with flow/eco_vt.tcl, and writes variant
# eco_vt, whose final report and GDS ORFS then makes. No cell moves and no
# wire changes, so nothing is routed again.

ECO_VT_VARIANT  = eco_vt
ECO_VT_RESULTS  = $(FLOW_WORK)/results/asap7/oeiras_iommu/$(ECO_VT_VARIANT)
ECO_VT_SIGNOFF  = $(FLOW_ROOT)/build/signoff/eco_vt_parasitics
ECO_VT_INPUTS   = $(FLOW_SETTINGS) $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds \
                  $(FLOW_ROOT)/flow/eco_vt.tcl $(FLOW_ROOT)/flow/final_pre.tcl $(FLOW_ROOT)/flow/eco_vt.mk

$(eval $(call flow_sum,eco_vt,$(ECO_VT_INPUTS)))
$(FLOW_SUMS)/eco_vt.sum: $(ECO_RESULTS)/6_final.gds

# Sign-off's extraction of variant eco, made again only when it changes.
ECO_VT_PARASITICS_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds
$(eval $(call flow_sum,eco_vt_parasitics,$(ECO_VT_PARASITICS_INPUTS)))
$(FLOW_SUMS)/eco_vt_parasitics.sum: $(ECO_RESULTS)/6_final.gds

$(ECO_VT_SIGNOFF)/parasitics/SS.spef: $(FLOW_SUMS)/eco_vt_parasitics.sum
	cd $(FLOW_ROOT) && signoff run signoff/oeiras_iommu.toml -D variant=$(ECO_VARIANT) \
	  --only parasitics -j 2 --out $(ECO_VT_SIGNOFF)
	@for corner in SS TT FF; do test -s $(ECO_VT_SIGNOFF)/parasitics/$$corner.spef || exit 1; done

.PHONY: eco-vt
eco-vt: $(ECO_VT_RESULTS)/6_final.gds

$(ECO_VT_RESULTS)/6_final.gds: $(FLOW_SUMS)/eco_vt.sum $(ECO_VT_SIGNOFF)/parasitics/SS.spef
	rm -rf $(ECO_VT_RESULTS)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt \
	  ECO_VT_RESULTS=$(ECO_VT_RESULTS) ECO_VT_SPEF_DIR=$(ECO_VT_SIGNOFF)/parasitics
	$(ORFS) FLOW_VARIANT=$(ECO_VT_VARIANT) do-6_report do-gds
	@test -s $(ECO_VT_RESULTS)/6_final.odb -a -s $(ECO_VT_RESULTS)/6_final.gds
