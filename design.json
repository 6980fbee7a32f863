{
  "top": "eyre_bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_btb.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_config.sv",
    "rtl/bpu_ftq.sv",
    "rtl/bpu_gated_register.sv",
    "rtl/bpu_gated_register_reset.sv",
    "rtl/bpu_history.sv",
    "rtl/bpu_ittage.sv",
    "rtl/bpu_pipeline.sv",
    "rtl/bpu_ras.sv",
    "rtl/bpu_resolve_queue.sv",
    "rtl/bpu_s1.sv",
    "rtl/bpu_s4.sv",
    "rtl/bpu_select_tree.sv",
    "rtl/bpu_sram_256x128.sv",
    "rtl/bpu_sram_256x64.sv",
    "rtl/bpu_sram_64x64.sv",
    "rtl/bpu_tage.sv",
    "rtl/bpu_train.sv",
    "rtl/bpu_ubtb.sv",
    "rtl/eyre_bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eyre_bpu_tb",
    "files": [
      "model/eyre_bpu_model.sv",
      "tb/bpu_tb_pkg.sv",
      "tb/bpu_scoreboard.sv",
      "tb/eyre_bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=overrides +seed=3",
      "+test=queue +seed=4",
      "+test=credits +seed=5",
      "+test=reset,reset_restart,reset_sweep,ubtb_size +seed=6",
      "+test=learn,replay_nochange,tage_useful,tage_part,btb_sweep_part +seed=7",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=random +seed=13",
      "+test=random +seed=16",
      "+test=accept_override,full_twice,restart_queued +seed=21"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eyre_bpu_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/eyre_bpu.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
