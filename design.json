{
  "top": "psr_top",
  "files": [
    "rtl/psr_clock_gate.sv",
    "rtl/psr_hash.sv",
    "rtl/psr_hash_bank.sv",
    "rtl/psr_hash_check.sv",
    "rtl/psr_hash_crc.sv",
    "rtl/psr_hash_frame.sv",
    "rtl/psr_hash_input.sv",
    "rtl/psr_hash_position.sv",
    "rtl/psr_hash_store.sv",
    "rtl/psr_hash_stream.sv",
    "rtl/psr_lane.sv",
    "rtl/psr_lane_arbiter.sv",
    "rtl/psr_lane_banks.sv",
    "rtl/psr_lane_candidates.sv",
    "rtl/psr_lane_codes.sv",
    "rtl/psr_lane_commit.sv",
    "rtl/psr_lane_decoder.sv",
    "rtl/psr_lane_fifo.sv",
    "rtl/psr_lane_index.sv",
    "rtl/psr_lane_input.sv",
    "rtl/psr_lane_store.sv",
    "rtl/psr_lane_sums.sv",
    "rtl/psr_lane_third.sv",
    "rtl/psr_reset_sync.sv",
    "rtl/psr_sram.sv",
    "rtl/psr_sync.sv",
    "rtl/psr_top.sv",
    "rtl/psr_top_composer.sv",
    "rtl/psr_top_pin_stage.sv",
    "rtl/psr_top_read_port.sv",
    "rtl/psr_top_ring_node.sv",
    "rtl/psr_top_status.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "psr_top_tb",
    "files": [
      "tb/psr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=collisions",
      "+test=resets +seed=1",
      "+test=ring",
      "+test=malformed",
      "+test=credits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psr_model.py",
  "macros": [
    "fakeram_256x128",
    "psr_lane",
    "psr_hash"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psr_top/config.mk",
    "sdc": [
      "constraints/psr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
