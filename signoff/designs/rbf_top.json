{
  "top": "rbf_top",
  "files": [
    "rtl/common/rbf_clock_gate.sv",
    "rtl/common/rbf_sync.sv",
    "rtl/common/rbf_reset_sync.sv",
    "rtl/common/rbf_delay_ram.sv",
    "rtl/tile/rbf_tile_config.sv",
    "rtl/tile/rbf_delay_eval.sv",
    "rtl/tile/rbf_read_control.sv",
    "rtl/tile/rbf_funnel.sv",
    "rtl/tile/rbf_extractor.sv",
    "rtl/tile/rbf_history.sv",
    "rtl/tile/rbf_compensate.sv",
    "rtl/tile/rbf_accumulate.sv",
    "rtl/tile/rbf_cic.sv",
    "rtl/tile/rbf_halfband.sv",
    "rtl/tile/rbf_tile_output.sv",
    "rtl/tile/rbf_tile.sv",
    "rtl/top/rbf_elem_input.sv",
    "rtl/top/rbf_sequencer.sv",
    "rtl/top/rbf_spine_row.sv",
    "rtl/top/rbf_feeder.sv",
    "rtl/top/rbf_merge_stage.sv",
    "rtl/top/rbf_sample_output.sv",
    "rtl/top/rbf_crc8.sv",
    "rtl/top/rbf_cmd_receiver.sv",
    "rtl/top/rbf_packet_fifo.sv",
    "rtl/top/rbf_entry_stage.sv",
    "rtl/top/rbf_top.sv",
    "rtl/sim/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "cmd_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rbf_top_tb",
    "files": [
      "tb/rbf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line_race",
      "+test=param_bank",
      "+test=delay_limits",
      "+test=commands",
      "+test=cleared_memory",
      "+test=line_phase",
      "+test=reset_core",
      "+test=reset_cmd",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_cross",
      "+test=entry_queue"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rbf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "rbf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/rbf_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "cmd_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
