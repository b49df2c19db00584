{
  "top": "azdec",
  "files": [
    "rtl/azdec.v",
    "rtl/azdec_axis_in.v",
    "rtl/azdec_clock_gate.v",
    "rtl/azdec_deramp.v",
    "rtl/azdec_line_ctrl.v",
    "rtl/azdec_out.v",
    "rtl/azdec_phase_gen.v",
    "rtl/azdec_phasor_rom.v",
    "rtl/azdec_phasor_table.v",
    "rtl/azdec_polyphase.v",
    "rtl/azdec_psum.v",
    "rtl/azdec_psum_ram.v",
    "rtl/azdec_reg_port.v",
    "rtl/azdec_regs.v",
    "rtl/azdec_reramp.v",
    "rtl/azdec_reset_sync.v",
    "rtl/azdec_seed.v",
    "rtl/azdec_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "clk_reg",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "azdec_tb",
    "files": [
      "tb/azdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=stress +seed=1",
      "+test=slow_core +seed=11",
      "+test=bursts +seed=3",
      "+test=registers +seed=4",
      "+test=strip +seed=5",
      "+test=malformed +seed=6",
      "+test=rounding +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_reg +seed=9",
      "+test=reset_both +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/azdec_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
