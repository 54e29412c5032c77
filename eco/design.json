{
  "top": "oeiras_iommu",
  "files": [
    "build/eco/source/rtl/oeiras_pkg.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/sram_256x64.sv",
    "build/eco/source/rtl/sram_64x256.sv",
    "build/eco/source/rtl/secded_64_56_encode.sv",
    "build/eco/source/rtl/secded_64_56_decode.sv",
    "build/eco/source/rtl/secded_128_120_encode.sv",
    "build/eco/source/rtl/secded_128_120_decode.sv",
    "build/eco/source/rtl/residue_adder.sv",
    "build/eco/source/rtl/block_entries.sv",
    "build/eco/source/rtl/block_table.sv",
    "build/eco/source/rtl/port_intake.sv",
    "build/eco/source/rtl/port_response.sv",
    "build/eco/source/rtl/iotlb_arrival_queue.sv",
    "build/eco/source/rtl/iotlb_valid_array.sv",
    "build/eco/source/rtl/iotlb_error_queue.sv",
    "build/eco/source/rtl/iotlb_way_slice.sv",
    "build/eco/source/rtl/iotlb_bank.sv",
    "build/eco/source/rtl/walk_cache.sv",
    "build/eco/source/rtl/walk_slot.sv",
    "build/eco/source/rtl/miss_queue.sv",
    "build/eco/source/rtl/walker.sv",
    "build/eco/source/rtl/flush_controller.sv",
    "build/eco/source/rtl/error_log.sv",
    "build/eco/source/rtl/reg_axi_front.sv",
    "build/eco/source/rtl/reg_core.sv",
    "build/eco/source/rtl/reg_block.sv",
    "build/eco/source/rtl/oeiras_iommu.sv"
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
      "build/eco/source/tb/models/fakeram_256x64.sv",
      "build/eco/source/tb/models/fakeram7_64x256.sv",
      "build/eco/source/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/eco/source/model/reference/oeiras_reference.sv",
      "build/eco/source/tb/oeiras_iommu_tb.sv"
    ],
    "inc": ["build/eco/source/tb"],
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
      "+test=counterexamples +seed=5",
      "+test=blocking +seed=6",
      "+test=blocking_traffic +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/reference/oeiras_reference.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
