{
  "top": "ulva_fec",
  "files": [
    "build/b1/rtl/ulva_sync2.sv",
    "build/b1/rtl/ulva_sync2_clear.sv",
    "build/b1/rtl/ulva_reset_sync.sv",
    "build/b1/rtl/ulva_clock_gate.sv",
    "build/b1/rtl/ulva_tie_lead.sv",
    "build/b1/rtl/ulva_sram_256x64.sv",
    "build/b1/rtl/ulva_sram_256x256.sv",
    "build/b1/rtl/ulva_job_decode.sv",
    "build/b1/rtl/ulva_llr_writer.sv",
    "build/b1/rtl/ulva_packer.sv",
    "build/b1/rtl/ulva_config_copy.sv",
    "build/b1/rtl/ulva_done_event.sv",
    "build/b1/rtl/ulva_apb_regs.sv",
    "build/b1/rtl/ulva_rotator.sv",
    "build/b1/rtl/ulva_lane.sv",
    "build/b1/rtl/ulva_deinterleave.sv",
    "build/b1/rtl/ulva_bg2_rom.sv",
    "build/b1/rtl/ulva_ldpc_walk.sv",
    "build/b1/rtl/ulva_polar_walk.sv",
    "build/b1/rtl/ulva_engine.sv",
    "build/b1/rtl/ulva_fec.sv"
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
      "+revision=B1 +test=workload",
      "+revision=B1 +test=ready",
      "+revision=B1 +test=polar",
      "+revision=B1 +test=saturation",
      "+revision=B1 +test=illegal",
      "+revision=B1 +test=r1",
      "+revision=B1 +test=backpressure +seed=1",
      "+revision=B1 +test=apb,config_crossing",
      "+revision=B1 +test=reset_core,reset_core_spacing",
      "+revision=B1 +test=reset_apb,reset_apb_pulse",
      "+revision=B1 +test=reset_edge",
      "+revision=B1 +test=sticky"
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
