{
  "top": "dbc_die_port",
  "files": [
    "rtl/dbc_pkg.sv",
    "rtl/dbc_clock_gate.sv",
    "rtl/dbc_ram_256x64.sv",
    "rtl/dbc_secded_dec.sv",
    "rtl/dbc_elastic_buffer.sv",
    "rtl/dbc_replay_buffer.sv",
    "rtl/dbc_replay_ctrl.sv",
    "rtl/dbc_die_tx.sv",
    "rtl/dbc_die_rx.sv",
    "rtl/dbc_die_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbc_tb",
    "files": [
      "rtl/dbc_sync.sv",
      "rtl/dbc_regfile_64x64.sv",
      "rtl/dbc_regfile_32x46.sv",
      "rtl/dbc_reset_ctrl.sv",
      "rtl/dbc_ingest.sv",
      "rtl/dbc_stamp.sv",
      "rtl/dbc_ingest_fifo.sv",
      "rtl/dbc_fanout.sv",
      "rtl/dbc_epoch_table.sv",
      "rtl/dbc_dispatch_gate.sv",
      "rtl/dbc_config.sv",
      "rtl/dbc_apb_slave.sv",
      "rtl/dbc_top.sv",
      "tb/dbc_tb_pkg.sv",
      "tb/dbc_ref_model.sv",
      "tb/dbc_die_model.sv",
      "tb/dbc_tb_if.sv",
      "tb/dbc_bench.sv",
      "tb/dbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_die_port0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=nak",
      "+test=backpressure",
      "+test=errors",
      "+test=enables",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=wrap",
      "+test=apb_access",
      "+test=test_mode",
      "+test=gate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dbc_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbc_die_port/config.mk",
    "sdc": [
      "constraints/dbc_die_port.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
