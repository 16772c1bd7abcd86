{
  "top": "smlc",
  "files": [
    "rtl/smlc_pkg.sv",
    "rtl/axi_skid.sv",
    "rtl/axi_split.sv",
    "rtl/axi_if.sv",
    "rtl/sync_2ff.sv",
    "rtl/cdc_config.sv",
    "rtl/cdc_status.sv",
    "rtl/clock_gate.sv",
    "rtl/cmdq_class.sv",
    "rtl/sram_2p.sv",
    "rtl/cmdq.sv",
    "rtl/link_ctrl.sv",
    "rtl/link_events.sv",
    "rtl/ot.sv",
    "rtl/crc16_flit.sv",
    "rtl/packer.sv",
    "rtl/pwr.sv",
    "rtl/regs.sv",
    "rtl/replay.sv",
    "rtl/reset_sync.sv",
    "rtl/resp.sv",
    "rtl/rob.sv",
    "rtl/crc5.sv",
    "rtl/rx.sv",
    "rtl/sched.sv",
    "rtl/tx.sv",
    "rtl/wbuf_free.sv",
    "rtl/wbuf.sv",
    "rtl/smlc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smlc_tb",
    "files": [
      "tb/smlc_tb_pkg.sv",
      "tb/apb_master.sv",
      "tb/axi_master.sv",
      "tb/die_model.sv",
      "tb/smlc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=few_ids",
      "+test=bursts",
      "+test=backpressure",
      "+test=order",
      "+test=writes",
      "+test=link_errors",
      "+test=power",
      "+test=link_reset",
      "+test=apb_reset",
      "+test=copy",
      "+test=registers"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/smlc_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
