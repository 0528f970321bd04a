{
  "top": "wcse_slice_s",
  "files": [
    "rtl/wcse_pkg.sv",
    "rtl/wcse_slice_s.sv",
    "rtl/wcse_slice.sv",
    "rtl/wcse_seq.sv",
    "rtl/wcse_pack.sv",
    "rtl/wcse_stage.sv",
    "rtl/wcse_drain.sv",
    "rtl/wcse_fillin.sv",
    "rtl/wcse_unpack.sv",
    "rtl/wcse_lanemap.sv",
    "rtl/wcse_sram_64x256.sv",
    "rtl/wcse_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wcse_tb",
    "files": [
      "rtl/wcse_bcast.sv",
      "rtl/wcse_beats.sv",
      "rtl/wcse_clamp.sv",
      "rtl/wcse_csr.sv",
      "rtl/wcse_desc.sv",
      "rtl/wcse_fill.sv",
      "rtl/wcse_freelist.sv",
      "rtl/wcse_lookup.sv",
      "rtl/wcse_merge.sv",
      "rtl/wcse_power.sv",
      "rtl/wcse_reset_hold.sv",
      "rtl/wcse_reset_sync.sv",
      "rtl/wcse_slice_w.sv",
      "rtl/wcse_sram_256x34.sv",
      "rtl/wcse_sync.sv",
      "rtl/wcse_top.sv",
      "models/fakeram7_64x256.sv",
      "models/fakeram7_256x34.sv",
      "tb/wcse_ref_model.sv",
      "tb/wcse_l2_model.sv",
      "tb/wcse_regfile_model.sv",
      "tb/wcse_scoreboard.sv",
      "tb/wcse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice2",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=states",
      "+test=errors",
      "+test=resets",
      "+test=isolation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wcse_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wcse_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
