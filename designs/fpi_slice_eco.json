{
  "top": "fpi_slice",
  "files": [
    "build/eco/rtl/fpi_pkg.sv",
    "build/eco/rtl/fpi_clock_gate.sv",
    "build/eco/rtl/fpi_sram_256x128.sv",
    "build/eco/rtl/fpi_sram_256x64.sv",
    "build/eco/rtl/fpi_sram_64x256.sv",
    "build/eco/rtl/fpi_slice_input.sv",
    "build/eco/rtl/fpi_inflight.sv",
    "build/eco/rtl/fpi_bloom.sv",
    "build/eco/rtl/fpi_bucket_write.sv",
    "build/eco/rtl/fpi_bucket_table.sv",
    "build/eco/rtl/fpi_slice_pipe.sv",
    "build/eco/rtl/fpi_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fpi_tb",
    "instance": "dut.u_slice0",
    "files": [
      "build/eco/rtl/fpi_sync.sv",
      "build/eco/rtl/fpi_reset_sync.sv",
      "build/eco/rtl/fpi_queue.sv",
      "build/eco/rtl/fpi_sram_256x256.sv",
      "build/eco/rtl/fpi_ingress.sv",
      "build/eco/rtl/fpi_hold.sv",
      "build/eco/rtl/fpi_dispatch.sv",
      "build/eco/rtl/fpi_verify.sv",
      "build/eco/rtl/fpi_data_banks.sv",
      "build/eco/rtl/fpi_rob.sv",
      "build/eco/rtl/fpi_egress.sv",
      "build/eco/rtl/fpi_axi_read.sv",
      "build/eco/rtl/fpi_container_table.sv",
      "build/eco/rtl/fpi_fill.sv",
      "build/eco/rtl/fpi_miss_handler.sv",
      "build/eco/rtl/fpi_ring_node.sv",
      "build/eco/rtl/fpi_regs.sv",
      "build/eco/rtl/fpi_top.sv",
      "build/eco/tb/fpi_tb_pkg.sv",
      "build/eco/tb/fpi_tb_rules.sv",
      "build/eco/tb/fpi_tb_ways.sv",
      "build/eco/tb/fpi_tb_hash_driver.sv",
      "build/eco/tb/fpi_tb_axi_memory.sv",
      "build/eco/tb/fpi_tb_ring_master.sv",
      "build/eco/tb/fpi_tb_scoreboard.sv",
      "build/eco/tb/fpi_tb_touch.sv",
      "build/eco/tb/fpi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=review",
      "+test=pipeline",
      "+test=clk_reset",
      "+test=ring_reset",
      "+test=reset_sweep",
      "+test=ring",
      "+test=bloom_clear",
      "+test=axi_errors",
      "+test=touch"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fpi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fpi_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
