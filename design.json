{
  "top": "mfe",
  "files": [
    "rtl/mfe_sync.v",
    "rtl/mfe_reset_sync.v",
    "rtl/mfe_clock_gate.v",
    "rtl/mfe_sram_64x256.v",
    "rtl/mfe_regfile_64x64.v",
    "rtl/mfe_wi_in.v",
    "rtl/mfe_desc_fetch.v",
    "rtl/mfe_ar_arb.v",
    "rtl/mfe_r_in.v",
    "rtl/mfe_fma32.v",
    "rtl/mfe_cull_pipe.v",
    "rtl/mfe_cull.v",
    "rtl/mfe_gather.v",
    "rtl/mfe_index_pack.v",
    "rtl/mfe_fill_xbar.v",
    "rtl/mfe_tri_seq.v",
    "rtl/mfe_read_xbar.v",
    "rtl/mfe_tri_pack.v",
    "rtl/mfe_apb.v",
    "rtl/mfe_cfg.v",
    "rtl/mfe.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "preset_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mfe_tb",
    "files": ["tb/mfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready_random +seed=1",
      "+test=grid_patch",
      "+test=unaligned",
      "+test=errors +then=early_beat_descriptor,early_beat_record",
      "+test=dup_index",
      "+test=slot_reuse",
      "+test=reset_main +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_both +seed=4",
      "+test=apb",
      "+test=cull_edges +then=cone_negative_zero"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mfe_model.py",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["sdc/mfe.func.sdc"]},
  "goal": {"figure": "bench_triangles_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
