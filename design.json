{
  "top": "minv",
  "files": [
    "rtl/minv_schedule_pkg.sv",
    "rtl/minv.sv",
    "rtl/minv_align.sv",
    "rtl/minv_bist.sv",
    "rtl/minv_booth_mul.sv",
    "rtl/minv_clock_gate.sv",
    "rtl/minv_datapath.sv",
    "rtl/minv_in_banks.sv",
    "rtl/minv_input_norm.sv",
    "rtl/minv_mul_tree.sv",
    "rtl/minv_operand_mux.sv",
    "rtl/minv_out_banks.sv",
    "rtl/minv_packer.sv",
    "rtl/minv_ram_in.sv",
    "rtl/minv_ram_out.sv",
    "rtl/minv_read_port.sv",
    "rtl/minv_recip.sv",
    "rtl/minv_renorm.sv",
    "rtl/minv_reset_sync.sv",
    "rtl/minv_sequencer.sv",
    "rtl/minv_status.sv",
    "rtl/minv_store.sv",
    "rtl/minv_stream_in.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "minv_tb",
    "files": [
      "tb/minv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config +seed=1",
      "+test=config +seed=2",
      "+test=edge",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=malformed",
      "+test=readport",
      "+test=bist",
      "+test=reset",
      "+test=range"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/minv_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/minv_func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
