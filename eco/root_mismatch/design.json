{
  "top": "mre",
  "files": [
    "build/eco/root_mismatch/rtl/mre_secded_pkg.sv",
    "build/eco/root_mismatch/rtl/mre_sync.sv",
    "build/eco/root_mismatch/rtl/mre_reset_sync.sv",
    "build/eco/root_mismatch/rtl/mre_clock_gate.sv",
    "build/eco/root_mismatch/rtl/mre_sram.sv",
    "build/eco/root_mismatch/rtl/mre_regfile.sv",
    "build/eco/root_mismatch/rtl/mre_ingress.sv",
    "build/eco/root_mismatch/rtl/mre_admit.sv",
    "build/eco/root_mismatch/rtl/mre_payload.sv",
    "build/eco/root_mismatch/rtl/mre_release.sv",
    "build/eco/root_mismatch/rtl/mre_config.sv",
    "build/eco/root_mismatch/rtl/mre_walker.sv",
    "build/eco/root_mismatch/rtl/mre_leg.sv",
    "build/eco/root_mismatch/rtl/mre_cursors.sv",
    "build/eco/root_mismatch/rtl/mre_header.sv",
    "build/eco/root_mismatch/rtl/mre_aligner.sv",
    "build/eco/root_mismatch/rtl/mre_egress.sv",
    "build/eco/root_mismatch/rtl/mre_mbist.sv",
    "build/eco/root_mismatch/rtl/mre_tap.sv",
    "build/eco/root_mismatch/rtl/mre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeregfile_128x64.sv",
      "build/eco/root_mismatch/tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/root_mismatch/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets",
      "+test=walk +regfile_fault=77",
      "+test=tree",
      "+test=small",
      "+test=length",
      "+test=fragment",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/root_mismatch/model/mre_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mre_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
