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
    "rtl/iotlb_arrival_queue.sv",
    "rtl/iotlb_valid_array.sv",
    "rtl/iotlb_error_queue.sv",
    "rtl/iotlb_way_slice.sv",
    "rtl/iotlb_bank.sv",
    "rtl/walk_cache.sv",
    "rtl/walk_slot.sv",
    "rtl/miss_queue.sv",
    "rtl/walker.sv",
    "rtl/flush_controller.sv",
    "rtl/error_log.sv",
    "rtl/reg_axi_front.sv",
    "rtl/reg_core.sv",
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
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "model/reference/oeiras_reference.sv",
      "tb/oeiras_iommu_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=invalidate +seed=1",
      "+test=containment",
      "+test=registers",
      "+test=resets +seed=3",
      "+test=review +seed=4",
      "+test=counterexamples +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference/oeiras_reference.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
