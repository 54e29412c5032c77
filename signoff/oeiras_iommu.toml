# ============================================================================
# oeiras_iommu.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/oeiras_iommu.limits.toml"
design  = "design.json"

# axi_clk is divided from core_clk outside the block with rising edges
# aligned at the pins.
related_clocks = [["core_clk", "axi_clk"]]

# About 105,000 placed cells with 19 macros: every tool gets three times its
# default time-out.
patience = 3

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------
# The routed repair (make eco) writes variant eco from the routed database
# of variant base; the threshold-voltage repair (make eco-vt) writes
# variant eco_vt from eco, and sign-off judges eco_vt. '-D variant=eco'
# judges the first repair alone. '-D variant=base' judges the routed
# database before the repairs; its [frozen] start is then the layout
# itself.
[vars]
variant = "eco_vt"

[files]
synth = "build/flow/results/asap7/oeiras_iommu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/oeiras_iommu/$variant/6_final.odb"
gds   = "build/flow/results/asap7/oeiras_iommu/$variant/6_final.gds"

# The routed repairs size, buffer, swap threshold voltages, move clock
# pins between leaves of one clock and add delay buffers at the head of
# axi_clk's chain; they keep the logic, the ports, the pins and the outline.
[frozen]
start  = "build/flow/results/asap7/oeiras_iommu/base/6_final.odb"
keep   = ["logic", "ports", "pins", "outline"]
reason = "the routed repair changes sizes, buffers and clock connections only"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Both SRAMs are simulated from the project's own models, which corrupt the
# array on an unknown enable or address. The kit ships none for the 64x256.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The supplies enter at the block's M9 straps, which the grid makes pins,
# so static IR is measured from them without [power] sources.

# ----------------------------------------------------------------------------
# Reset crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a two-stage reset_sync in its own clock domain (u_core_reset_sync, u_axi_reset_sync)"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so in shift the tester drives the resets straight to the registers as inputs timed against their own clocks"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the 8 chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["rp0_req_iova[0]", "rp0_req_iova[1]", "rp0_req_iova[2]", "rp0_req_iova[3]", "rp0_req_iova[4]", "rp0_req_iova[5]", "rp0_req_iova[6]", "rp0_req_iova[7]", "rp0_req_iova[8]", "rp0_req_iova[9]", "rp0_req_iova[10]", "rp0_req_iova[11]",
          "rp1_req_iova[0]", "rp1_req_iova[1]", "rp1_req_iova[2]", "rp1_req_iova[3]", "rp1_req_iova[4]", "rp1_req_iova[5]", "rp1_req_iova[6]", "rp1_req_iova[7]", "rp1_req_iova[8]", "rp1_req_iova[9]", "rp1_req_iova[10]", "rp1_req_iova[11]",
          "rp2_req_iova[0]", "rp2_req_iova[1]", "rp2_req_iova[2]", "rp2_req_iova[3]", "rp2_req_iova[4]", "rp2_req_iova[5]", "rp2_req_iova[6]", "rp2_req_iova[7]", "rp2_req_iova[8]", "rp2_req_iova[9]", "rp2_req_iova[10]", "rp2_req_iova[11]",
          "rp3_req_iova[0]", "rp3_req_iova[1]", "rp3_req_iova[2]", "rp3_req_iova[3]", "rp3_req_iova[4]", "rp3_req_iova[5]", "rp3_req_iova[6]", "rp3_req_iova[7]", "rp3_req_iova[8]", "rp3_req_iova[9]", "rp3_req_iova[10]", "rp3_req_iova[11]"]
reason = "the page offset, bits 11:0 of the IOVA, is not translated and the interface ignores it"

[[allow]]
what   = "unread_input"
names  = ["fab_rsp_data[7]", "fab_rsp_data[8]", "fab_rsp_data[9]", "fab_rsp_data[10]", "fab_rsp_data[11]",
          "fab_rsp_data[52]", "fab_rsp_data[53]", "fab_rsp_data[54]", "fab_rsp_data[55]", "fab_rsp_data[56]", "fab_rsp_data[57]",
          "fab_rsp_data[58]", "fab_rsp_data[59]", "fab_rsp_data[60]", "fab_rsp_data[61]", "fab_rsp_data[62]", "fab_rsp_data[63]"]
reason = "bits 11:7 and 63:52 of a context or page-table entry are ignored fields of the entry format"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, and the interface ignores byte address bits 1:0"

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers only OKAY (00) or SLVERR (10), so bit 0 of every response is 0"

[[allow]]
what   = "constant_output"
names  = ["fab_req_id[3]"]
reason = "the request ID names one of WALKERS = 6 walk slots, so its top bit of four is 0"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# make handoff writes the views into build/handoff, and the small text views
# are kept in views/ (make handoff-views). The entries stay commented out
# until a layout of this variant signs off and its views are committed.
# make signoff must then build the views before sign-off runs.
# [[rebuilt]]
# committed = "views/oeiras_iommu.lef"
# built     = "build/handoff/oeiras_iommu.lef"
#
# [[rebuilt]]
# committed = "views/oeiras_iommu_*.lib"
# built     = "build/handoff/oeiras_iommu_*.lib"
#
# [[rebuilt]]
# committed = "views/oeiras_iommu_*.sdc"
# built     = "build/handoff/oeiras_iommu_*.sdc"
#
# [[rebuilt]]
# committed = "views/oeiras_iommu_pins.csv"
# built     = "build/handoff/oeiras_iommu_pins.csv"
#
# [[rebuilt]]
# committed = "views/oeiras_iommu_scan.txt"
# built     = "build/handoff/oeiras_iommu_scan.txt"
