{
  "top": "cdec",
  "files": [
    "rtl/cdec_sync.sv",
    "rtl/cdec_reset_sync.sv",
    "rtl/cdec_clock_gate.sv",
    "rtl/cdec_clock_mux.sv",
    "rtl/cdec_sram.sv",
    "rtl/cdec_lane.sv",
    "rtl/cdec_carrier_store.sv",
    "rtl/cdec_demapper.sv",
    "rtl/cdec_combiner.sv",
    "rtl/cdec_deinterleaver_pass.sv",
    "rtl/cdec_time_deinterleaver.sv",
    "rtl/cdec_depuncturer.sv",
    "rtl/cdec_viterbi_acs.sv",
    "rtl/cdec_viterbi_traceback.sv",
    "rtl/cdec_viterbi.sv",
    "rtl/cdec_descrambler.sv",
    "rtl/cdec_crc16.sv",
    "rtl/cdec_output_stream.sv",
    "rtl/cdec_regs.sv",
    "rtl/cdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "clk_cfg",
      "period_ns": 24.414,
      "target_ns": 24.414
    },
    {
      "port": "clk_fa",
      "period_ns": 24.414,
      "target_ns": 24.414
    },
    {
      "port": "clk_fb",
      "period_ns": 24.414,
      "target_ns": 24.414
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fa_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdec_tb",
    "files": [
      "tb/cdec_tb_lane.sv",
      "tb/cdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=fic_crc",
      "+test=subchannels",
      "+test=staging_pairs",
      "+test=lane_faults",
      "+test=overrun",
      "+test=table_change",
      "+test=resets",
      "+test=counters",
      "+test=review_cases",
      "+test=registers"
    ]
  },
  "spec": "doc/architecture.rst",
  "model": "model/",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sistema Eureka 147"
    ]
  }
}
