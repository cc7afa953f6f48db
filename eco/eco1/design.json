{
  "top": "dalby_svd",
  "files": [
    "build/eco1/rtl/dalby_pkg.sv",
    "build/eco1/rtl/ahb_regs.sv",
    "build/eco1/rtl/chain_rx.sv",
    "build/eco1/rtl/chain_tx.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/cmac_lane.sv",
    "build/eco1/rtl/coef_file.sv",
    "build/eco1/rtl/dalby_svd.sv",
    "build/eco1/rtl/datapath.sv",
    "build/eco1/rtl/delay_line.sv",
    "build/eco1/rtl/ingest_buffer.sv",
    "build/eco1/rtl/job_merge.sv",
    "build/eco1/rtl/job_qr.sv",
    "build/eco1/rtl/job_send.sv",
    "build/eco1/rtl/job_svd.sv",
    "build/eco1/rtl/lane_reduce.sv",
    "build/eco1/rtl/message_receiver.sv",
    "build/eco1/rtl/operand_crossbar.sv",
    "build/eco1/rtl/read_port.sv",
    "build/eco1/rtl/reg_bridge.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/rotation_param.sv",
    "build/eco1/rtl/rsqrt_pipe.sv",
    "build/eco1/rtl/sequencer.sv",
    "build/eco1/rtl/sram_64x256.sv",
    "build/eco1/rtl/sync_cell.sv",
    "build/eco1/rtl/write_back.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dalby_svd_tb",
    "files": [
      "build/eco1/tb/ahb_master.sv",
      "build/eco1/tb/stream_source.sv",
      "build/eco1/tb/chain_sink.sv",
      "build/eco1/tb/dalby_svd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=last_workload",
      "+test=middle",
      "+test=first",
      "+test=first_last",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=registers",
      "+test=enable",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=resets +seed=5 +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/*.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/*.tcl",
    "sdc": [
      "constraints/dalby_svd.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
