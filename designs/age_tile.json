{
  "top": "age_tile",
  "files": [
    "rtl/age_clock_gate.v",
    "rtl/age_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "age_tb",
    "files": [
      "rtl/age_sync.v",
      "rtl/age_reset_sync.v",
      "rtl/age_sram.v",
      "rtl/age_skid.v",
      "rtl/age_ring_stop.v",
      "rtl/age_shard_buf.v",
      "rtl/age_feeder.v",
      "rtl/age_drain.v",
      "rtl/age_seq.v",
      "rtl/age_cfg_ring.v",
      "rtl/age_top.v",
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
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_compute",
      "+test=reset_cfg",
      "+test=busy_writes",
      "+test=late_neighbour",
      "+test=extremes",
      "+test=cfg_chain",
      "+test=jobs +pos=5",
      "+test=positions"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/age_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/age_tile/settings.tcl",
    "sdc": [
      "constraints/age_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
