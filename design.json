{
  "top": "hochtor_ohp",
  "files": [
    "rtl/common/ohp_pkg.sv",
    "rtl/common/ohp_sync.sv",
    "rtl/common/ohp_reset_sync.sv",
    "rtl/common/ohp_clock_gate.sv",
    "rtl/common/ohp_gray_sync.sv",
    "rtl/common/ohp_elastic_buffer.sv",
    "rtl/lane/tx/ohp_lane_tx.sv",
    "rtl/lane/tx/ohp_tx_align.sv",
    "rtl/lane/tx/ohp_tx_bei.sv",
    "rtl/lane/tx/ohp_tx_bip8.sv",
    "rtl/lane/tx/ohp_tx_insert.sv",
    "rtl/lane/tx/ohp_tx_line.sv",
    "rtl/lane/ohp_byte_shifter.sv",
    "rtl/lane/ohp_lane_regs.sv",
    "rtl/lane/ohp_persistence.sv",
    "rtl/lane/ohp_pm_counter.sv",
    "rtl/lane/ohp_rx_bip8.sv",
    "rtl/lane/ohp_rx_framer.sv",
    "rtl/lane/ohp_rx_monitor.sv",
    "rtl/lane/ohp_rx_overhead.sv",
    "rtl/lane/ohp_lane.sv",
    "rtl/top/ohp_deskew_ram.sv",
    "rtl/top/ohp_trace_ram.sv",
    "rtl/top/ohp_gcc0_ram.sv",
    "rtl/top/reset_ctrl.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/reg_master.sv",
    "rtl/top/oh_engine.sv",
    "rtl/top/deskew_slice.sv",
    "rtl/top/deskew.sv",
    "rtl/top/tx/tx_pace.sv",
    "rtl/top/tx/tx_dist.sv",
    "rtl/top/hochtor_ohp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "rx_clk4",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "rx_clk5",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "rx_clk6",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "rx_clk7",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "tx_clk",
      "period_ns": 1.2161,
      "target_ns": 1.2161
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hochtor_ohp_tb",
    "files": [
      "tb/ohp_tb_pkg.sv",
      "tb/ohp_tb_clock.sv",
      "tb/ohp_tb_lane.sv",
      "tb/hochtor_ohp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/otuc_vectors.hex"
    ],
    "seconds": 120,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lane_reset_lead",
      "+test=bring_up",
      "+test=tx_reset_phase",
      "+test=tx_idle",
      "+test=reset_each",
      "+test=line_silent",
      "+test=mfas_takeover",
      "+test=ais_lck",
      "+test=bip_fas_errors",
      "+test=trace_tim",
      "+test=gcc0_apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/otuc.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "ohp_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/hochtor_ohp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
