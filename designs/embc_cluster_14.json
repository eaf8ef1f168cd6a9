{
  "top": "embc_cluster",
  "files": [
    "rtl/common/embc_clock_gate.v",
    "rtl/common/embc_sync.v",
    "rtl/common/embc_reset_sync.v",
    "rtl/common/embc_fp32_add.v",
    "rtl/common/embc_ram_tag.v",
    "rtl/common/embc_ram_row.v",
    "rtl/common/embc_rf_partial.v",
    "rtl/common/embc_ram_sketch.v",
    "rtl/bank/embc_bank_lookup_queue.v",
    "rtl/bank/embc_bank_tag_stage.v",
    "rtl/bank/embc_bank_sum_queue.v",
    "rtl/bank/embc_bank_sum_engine.v",
    "rtl/bank/embc_bank_fill_path.v",
    "rtl/bank/embc_bank_row_store.v",
    "rtl/bank/embc_bank_drain_buffer.v",
    "rtl/bank/embc_bank.v",
    "rtl/top/embc_steer.v",
    "build/embc_cluster_14/sources/rtl/top/embc_input_stage.v",
    "rtl/top/embc_inv_stage.v",
    "rtl/top/embc_sketch.v",
    "rtl/top/embc_miss_queue.v",
    "rtl/top/embc_bag_tracker.v",
    "rtl/top/embc_drain_control.v",
    "rtl/top/embc_combine.v",
    "build/embc_cluster_14/sources/rtl/top/embc_output_stage.v",
    "build/embc_cluster_14/sources/rtl/top/embc_regs_ahb.v",
    "build/embc_cluster_14/sources/rtl/top/embc_regs_core.v",
    "rtl/top/embc_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "embc_cluster_tb",
    "files": [
      "model/embc_ref_pkg.sv",
      "build/embc_cluster_14/sources/tb/embc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=hits +seed=1",
      "+test=fp +seed=2",
      "+test=invalidate +seed=3",
      "+test=race +seed=4",
      "+test=errors +seed=5",
      "+test=core_reset +seed=6",
      "+test=fab_reset +seed=7",
      "+test=reorder +seed=8",
      "+test=pressure +seed=9",
      "+test=stream +seed=10",
      "+test=random +seed=11",
      "+test=workload +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/embc_ref_pkg.sv",
  "macros": [
    "embc_bank",
    "fakeram_32x46",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/embc_cluster/config.mk",
    "sdc": [
      "constraints/embc_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rows_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
