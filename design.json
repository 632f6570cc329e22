{
  "top": "vxr",
  "files": [
    "rtl/vxr_pkg.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/check_enable.sv",
    "rtl/sync_2ff.sv",
    "rtl/crc_hash.sv",
    "rtl/ingress.sv",
    "rtl/probe_way.sv",
    "rtl/context_table.sv",
    "rtl/hit_select.sv",
    "rtl/repl_queue.sv",
    "rtl/replicator.sv",
    "rtl/encapsulation.sv",
    "rtl/egress.sv",
    "rtl/vxr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vxr_tb",
    "files": [
      "model/vxr_model.sv",
      "tb/vxr_tb_pkg.sv",
      "tb/vxr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=backpressure +seed=1",
      "+test=configuration +seed=1",
      "+test=ecc +seed=1",
      "+test=multicast +seed=1",
      "+test=reset +seed=1",
      "+test=scan +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sweep +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vxr_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lib/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
