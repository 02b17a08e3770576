{
  "top": "age_top",
  "files": [
    "rtl/age_sync.v",
    "rtl/age_reset_sync.v",
    "rtl/age_clock_gate.v",
    "rtl/age_sram.v",
    "rtl/age_skid.v",
    "rtl/age_tile.v",
    "rtl/age_ring_stop.v",
    "rtl/age_shard_buf.v",
    "rtl/age_feeder.v",
    "rtl/age_drain.v",
    "rtl/age_seq.v",
    "rtl/age_cfg_ring.v",
    "rtl/age_top.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "age_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/age_ref_pkg.sv",
      "tb/age_tb_pkg.sv",
      "tb/age_tb_core.sv",
      "tb/age_tb_cfg_host.sv",
      "tb/age_tb_cfg_node.sv",
      "tb/age_tb_cfg_check.sv",
      "tb/age_tb_link_check.sv",
      "tb/age_tb_result_check.sv",
      "tb/age_tb_stream.sv",
      "tb/age_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.800",
      "+test=stalls +seed=1 +period_ns=0.800",
      "+test=stalls +seed=2 +period_ns=0.800",
      "+test=reset_compute +period_ns=0.800",
      "+test=reset_cfg +period_ns=0.800",
      "+test=busy_writes +period_ns=0.800",
      "+test=late_neighbour +period_ns=0.800",
      "+test=extremes +period_ns=0.800",
      "+test=cfg_chain +period_ns=0.800",
      "+test=jobs +pos=5 +period_ns=0.800",
      "+test=positions +period_ns=0.800",
      "+test=protocol_errors +period_ns=0.800"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/age_ref_pkg.sv",
  "macros": ["fakeram_256x64", "age_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/age_top/settings.tcl", "sdc": ["constraints/age_top/func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 2048},
  "lineage": {"kind": "own", "documents": []}
}
