{
  "top": "olt_top",
  "files": [
    "rtl/olt_pkg.sv",
    "rtl/olt_corr_pkg.sv",
    "rtl/olt_clock_gate.sv",
    "rtl/olt_gated_register.sv",
    "rtl/olt_code_step.sv",
    "rtl/olt_code_gen.sv",
    "rtl/olt_channel.sv",
    "rtl/olt_engine.sv",
    "rtl/olt_corr.sv",
    "rtl/olt_sync.sv",
    "rtl/olt_reset_sync.sv",
    "rtl/olt_sample_broadcast.sv",
    "rtl/olt_timebase.sv",
    "rtl/olt_reg_port.sv",
    "rtl/olt_reg_core.sv",
    "rtl/olt_record_out.sv",
    "rtl/olt_sram.sv",
    "rtl/olt_multiplier.sv",
    "rtl/olt_cordic.sv",
    "rtl/olt_segment_table.sv",
    "rtl/olt_record_buffer.sv",
    "rtl/olt_slice_sequencer.sv",
    "rtl/olt_slice.sv",
    "rtl/olt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olt_tb",
    "files": [
      "tb/olt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=strobes",
      "+test=segments",
      "+test=history",
      "+test=memories"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/olt_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "olt_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/olt_top/config.mk",
    "sdc": [
      "constraints/olt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_ms",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
