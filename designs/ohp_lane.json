{
  "top": "ohp_lane",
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
    "rtl/lane/ohp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_clk",
      "period_ns": 1.216,
      "target_ns": 1.216
    },
    {
      "port": "tx_clk",
      "period_ns": 1.2161,
      "target_ns": 1.2161
    }
  ],
  "reset": {
    "port": "core_srst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_srst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hochtor_ohp_tb",
    "files": [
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
      "rtl/top/hochtor_ohp.sv",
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
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/ohp_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
