{
  "top": "prach",
  "files": [
    "rtl/prach.v",
    "rtl/prach_clock_gate.v",
    "rtl/prach_combiner.v",
    "rtl/prach_complex_multiplier.v",
    "rtl/prach_config_sync.v",
    "rtl/prach_correlator.v",
    "rtl/prach_ifft.v",
    "rtl/prach_ifft_stage.v",
    "rtl/prach_ingest.v",
    "rtl/prach_power.v",
    "rtl/prach_reporter.v",
    "rtl/prach_reset_sync.v",
    "rtl/prach_ring_node.v",
    "rtl/prach_selector.v",
    "rtl/prach_selector_sum.v",
    "rtl/prach_selector_window.v",
    "rtl/prach_sequencer.v",
    "rtl/prach_sram_256x128.v",
    "rtl/prach_sram_256x256.v",
    "rtl/prach_sram_64x28.v",
    "rtl/prach_sync.v",
    "rtl/prach_twiddle_rom.v",
    "rtl/prach_zc_generator.v",
    "rtl/prach_zc_rom.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=beams +seed=2",
      "+test=shapes +seed=3",
      "+test=edges +seed=4",
      "+test=malformed +seed=5",
      "+test=ring +seed=6",
      "+test=commits +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=commit_order +seed=10",
      "+test=after_reset +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correlation_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}