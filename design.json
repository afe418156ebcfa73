{
  "top": "kpf_top",
  "files": [
    "rtl/kpf_pkg.sv",
    "rtl/address_adder.sv",
    "rtl/cache_sweep.sv",
    "rtl/ctx_bank.sv",
    "rtl/ctx_xbar.sv",
    "rtl/db_fifo.sv",
    "rtl/db_ingress.sv",
    "rtl/fence_table.sv",
    "rtl/fetch_unit.sv",
    "rtl/free_search.sv",
    "rtl/hold_buffer.sv",
    "rtl/key_window.sv",
    "rtl/kpf_clock_gate.sv",
    "rtl/kpf_reset_sync.sv",
    "rtl/kpf_sram_ctx.sv",
    "rtl/kpf_sram_hold.sv",
    "rtl/kpf_sram_tag.sv",
    "rtl/kpf_sram_xlat.sv",
    "rtl/kpf_sync_bit.sv",
    "rtl/kpf_top.sv",
    "rtl/order_ctl.sv",
    "rtl/output_buffer.sv",
    "rtl/release_queues.sv",
    "rtl/release_unit.sv",
    "rtl/round_robin_arbiter.sv",
    "rtl/scanner.sv",
    "rtl/sidecar.sv",
    "rtl/xlat_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pcie_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pcie_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kpf_tb",
    "files": [
      "tb/kpf_tb_pkg.sv",
      "tb/kpf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hit_rate",
      "+test=miss_order,paged_stall,withdrawn_several +seed=3",
      "+test=backpressure +seed=5",
      "+test=review_fence,review_slots,fence_entries,idle_write,withdrawn_fence,withdrawn_idle",
      "+test=replacement,pick_insert,held_invalidate,flush_held_invalidate,withdrawn_window",
      "+test=doorbell,disable_behind_window,disable_behind_hold,disable_behind_fence,disable_behind_idle,stale_judgement +seed=2",
      "+test=config,doorbell_moved_back +seed=4",
      "+test=resets +seed=1",
      "+test=resets,picked_at_reset,withdrawn_reset +seed=2",
      "+test=backpressure,withdrawn_hold +seed=11",
      "+test=resets,stale_judgement +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kpf_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/kpf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
