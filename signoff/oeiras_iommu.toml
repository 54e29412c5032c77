# ============================================================================
# oeiras_iommu.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/oeiras_iommu.limits.toml"
design  = "design.json"

# axi_clk is divided from core_clk outside the block with rising edges
# aligned at the pins.
related_clocks = [["core_clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Flow results
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/results/asap7/oeiras_iommu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/oeiras_iommu/base/6_final.odb"
gds   = "build/flow/results/asap7/oeiras_iommu/base/6_final.gds"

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
