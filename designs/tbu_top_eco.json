{
  "top": "tbu_top",
  "files": [
    "rtl/common/tbu_pkg.sv",
    "rtl/common/tbu_clock_gate.sv",
    "rtl/common/tbu_sram_256x32.sv",
    "build/tbu_slice_eco/src/rtl/slice/tbu_unorm.sv",
    "rtl/slice/tbu_half_to_small_float.sv",
    "rtl/slice/tbu_half_to_single.sv",
    "rtl/slice/tbu_pack_lane.sv",
    "rtl/slice/tbu_packer.sv",
    "rtl/slice/tbu_unorm_to_half.sv",
    "rtl/slice/tbu_small_float_to_half.sv",
    "rtl/slice/tbu_single_to_half.sv",
    "rtl/slice/tbu_unpack_lane.sv",
    "rtl/slice/tbu_unpacker.sv",
    "rtl/slice/tbu_rotator.sv",
    "rtl/slice/tbu_bank_controller.sv",
    "rtl/slice/tbu_slice_input.sv",
    "rtl/slice/tbu_resolve_reader.sv",
    "rtl/slice/tbu_slice.sv",
    "rtl/common/tbu_reset_sync.sv",
    "rtl/top/tbu_station.sv",
    "rtl/top/tbu_pin_buffer.sv",
    "rtl/top/tbu_tracker.sv",
    "rtl/top/tbu_core_port.sv",
    "rtl/top/tbu_tile_control.sv",
    "rtl/top/tbu_resolve_collector.sv",
    "rtl/top/tbu_axi_regs.sv",
    "rtl/top/tbu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "aclk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbu_tb",
    "files": [
      "build/tbu_slice_eco/src/model/tbu_ref_pkg.sv",
      "build/tbu_slice_eco/src/tb/tbu_tb_pkg.sv",
      "tb/tbu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_lighting",
      "+test=subpass",
      "+test=resolve",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=ordering",
      "+test=tiles",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=conversion"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tbu_slice_eco/src/model/tbu_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "tbu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbu_top/config.mk",
    "sdc": [
      "constraints/tbu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quad_writes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
