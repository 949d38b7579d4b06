{
  "top": "mazurka_ofd",
  "files": [
    "build/eco1/src/rtl/ofd_sync.sv",
    "build/eco1/src/rtl/ofd_reset_sync.sv",
    "build/eco1/src/rtl/ofd_clock_gate.sv",
    "build/eco1/src/rtl/ofd_reasm_ram.sv",
    "build/eco1/src/rtl/ofd_framer.sv",
    "build/eco1/src/rtl/ofd_field_extract.sv",
    "build/eco1/src/rtl/ofd_extractor.sv",
    "build/eco1/src/rtl/ofd_price_scale.sv",
    "build/eco1/src/rtl/ofd_secded_enc.sv",
    "build/eco1/src/rtl/ofd_secded_dec.sv",
    "build/eco1/src/rtl/ofd_table_ram.sv",
    "build/eco1/src/rtl/ofd_bank_update.sv",
    "build/eco1/src/rtl/ofd_xbar.sv",
    "build/eco1/src/rtl/ofd_merger.sv",
    "build/eco1/src/rtl/ofd_config.sv",
    "build/eco1/src/rtl/ofd_ahb_bridge.sv",
    "build/eco1/src/rtl/ofd_ahb_slave.sv",
    "build/eco1/src/rtl/ofd_error_log.sv",
    "build/eco1/src/rtl/mazurka_ofd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "feed_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "feed_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_mazurka_ofd",
    "files": [
      "build/eco1/src/tb/tb_mazurka_ofd.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=r1 +cases=build/eco1/src/tests/cases",
      "+test=r2 +cases=build/eco1/src/tests/cases",
      "+test=r3 +cases=build/eco1/src/tests/cases",
      "+test=r4 +cases=build/eco1/src/tests/cases",
      "+test=r10 +cases=build/eco1/src/tests/cases",
      "+test=malformed +cases=build/eco1/src/tests/cases",
      "+test=resets +cases=build/eco1/src/tests/cases",
      "+test=r9 +cases=build/eco1/src/tests/cases",
      "+test=starvation +cases=build/eco1/src/tests/cases",
      "+test=window +cases=build/eco1/src/tests/cases",
      "+test=sweep +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/ofd_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_messages_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
