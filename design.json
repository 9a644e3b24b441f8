{
  "top": "ulva_fec",
  "files": [
    "rtl/ulva_sync2.sv",
    "rtl/ulva_sync2_clear.sv",
    "rtl/ulva_reset_sync.sv",
    "rtl/ulva_clock_gate.sv",
    "rtl/ulva_tie_lead.sv",
    "rtl/ulva_sram_256x64.sv",
    "rtl/ulva_sram_256x256.sv",
    "rtl/ulva_job_decode.sv",
    "rtl/ulva_llr_writer.sv",
    "rtl/ulva_packer.sv",
    "rtl/ulva_config_copy.sv",
    "rtl/ulva_done_event.sv",
    "rtl/ulva_apb_regs.sv",
    "rtl/ulva_rotator.sv",
    "rtl/ulva_lane.sv",
    "rtl/ulva_deinterleave.sv",
    "rtl/ulva_bg2_rom.sv",
    "rtl/ulva_ldpc_walk.sv",
    "rtl/ulva_polar_walk.sv",
    "rtl/ulva_engine.sv",
    "rtl/ulva_fec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ulva_fec_tb",
    "files": ["tb/ulva_fec_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": ["tests/cases"],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=lifting",
      "+test=polar",
      "+test=saturation",
      "+test=illegal",
      "+test=r1",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=apb,config_crossing",
      "+test=reset_core,reset_core_spacing",
      "+test=reset_apb,reset_apb_pulse",
      "+test=reset_edge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulva_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_ldpc_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
