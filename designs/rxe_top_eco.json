{
  "top": "rxe_top",
  "files": [
    "build/rxe_top_eco/source/rtl/common/rxe_pkg.sv",
    "build/rxe_top_eco/source/rtl/common/rxe_clock_gate.sv",
    "build/rxe_top_eco/source/rtl/common/rxe_reset_sync.sv",
    "build/rxe_top_eco/source/rtl/common/rxe_sram_128x64.sv",
    "build/rxe_top_eco/source/rtl/common/rxe_sram_256x64.sv",
    "build/rxe_top_eco/source/rtl/common/rxe_sync.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_cache.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_classify.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_credit_buffer.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_field.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_inline_ring.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_realign.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_regs.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_scatter.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_staging.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_tracker.sv",
    "build/rxe_top_eco/source/rtl/slice/rxe_slice_writer.sv",
    "build/rxe_top_eco/source/rtl/top/rxe_axi_write.sv",
    "build/rxe_top_eco/source/rtl/top/rxe_fill_dispatch.sv",
    "build/rxe_top_eco/source/rtl/top/rxe_merge_chain.sv",
    "build/rxe_top_eco/source/rtl/top/rxe_packet_dispatch.sv",
    "build/rxe_top_eco/source/rtl/top/rxe_reg_port.sv",
    "build/rxe_top_eco/source/rtl/top/rxe_response_route.sv",
    "build/rxe_top_eco/source/rtl/top/rxe_top.sv",
    "build/rxe_top_eco/source/rtl/top/rxe_top_regs.sv",
    "build/rxe_top_eco/source/rtl/top/rxe_write_arbiter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_tb",
    "files": [
      "build/rxe_top_eco/source/model/rxe_model.sv",
      "build/rxe_top_eco/source/tb/rxe_check.sv",
      "build/rxe_top_eco/source/tb/rxe_fetcher.sv",
      "build/rxe_top_eco/source/tb/rxe_host.sv",
      "build/rxe_top_eco/source/tb/rxe_register.sv",
      "build/rxe_top_eco/source/tb/rxe_transport.sv",
      "build/rxe_top_eco/source/tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=scatter",
      "+test=ordering",
      "+test=framing",
      "+test=stalls",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=overrun",
      "+test=errors",
      "+test=timing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rxe_top_eco/source/model/rxe_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "rxe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxe_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
