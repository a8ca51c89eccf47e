{
  "top": "tarvos_fb",
  "files": [
    "rtl/fb_tables_pkg.sv",
    "rtl/bist_compare.sv",
    "rtl/bist_result.sv",
    "rtl/bist_sequencer.sv",
    "rtl/bist_unit.sv",
    "rtl/carrier_mapper.sv",
    "rtl/carrier_mapper_cell.sv",
    "rtl/carrier_mapper_list.sv",
    "rtl/carrier_mapper_pack.sv",
    "rtl/carrier_mapper_skid.sv",
    "rtl/clipper_lane.sv",
    "rtl/clip_count.sv",
    "rtl/clock_gate.sv",
    "rtl/loop_controller.sv",
    "rtl/loop_stream.sv",
    "rtl/loop_window.sv",
    "rtl/null_word.sv",
    "rtl/projection_unit.sv",
    "rtl/projector_axis.sv",
    "rtl/projector_lane.sv",
    "rtl/register_file.sv",
    "rtl/register_front_end.sv",
    "rtl/register_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x64.sv",
    "rtl/symbol_buffer.sv",
    "rtl/sync_bits.sv",
    "rtl/tarvos_fb.sv",
    "rtl/time_clipper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.708,
      "target_ns": 9.708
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
    "top": "tarvos_fb_tb",
    "files": [
      "tb/tb_cell_source.sv",
      "tb/tb_checker.sv",
      "tb/tb_neighbor.sv",
      "tb/tb_neighbor_channel.sv",
      "tb/tb_protocol.sv",
      "tb/tb_reg_master.sv",
      "tb/tarvos_fb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=patterns_low",
      "+test=patterns_high",
      "+test=l1ace",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_transfer",
      "+test=windows",
      "+test=restarts",
      "+test=clipper",
      "+test=xcheck",
      "+test=counters"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tarvos_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
