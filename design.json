{
  "top": "oeiras_iommu",
  "files": [
    "rtl/oeiras_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/secded_64_56_encode.sv",
    "rtl/secded_64_56_decode.sv",
    "rtl/secded_128_120_encode.sv",
    "rtl/secded_128_120_decode.sv",
    "rtl/residue_adder.sv",
    "rtl/port_intake.sv",
    "rtl/port_response.sv",
    "rtl/iotlb_way_slice.sv",
    "rtl/iotlb_bank.sv",
    "rtl/walk_cache.sv",
    "rtl/walker.sv",
    "rtl/flush_controller.sv",
    "rtl/reg_block.sv",
    "rtl/oeiras_iommu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axi_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "oeiras_iommu_tb",
    "files": ["tb/oeiras_iommu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference/oeiras_reference.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
