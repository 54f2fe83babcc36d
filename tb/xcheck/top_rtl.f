rtl/common/ohp_pkg.sv
rtl/common/ohp_sync.sv
rtl/common/ohp_reset_sync.sv
rtl/common/ohp_clock_gate.sv
rtl/common/ohp_gray_sync.sv
rtl/common/ohp_elastic_buffer.sv
rtl/lane/tx/ohp_lane_tx.sv
rtl/lane/tx/ohp_tx_align.sv
rtl/lane/tx/ohp_tx_bei.sv
rtl/lane/tx/ohp_tx_bip8.sv
rtl/lane/tx/ohp_tx_insert.sv
rtl/lane/tx/ohp_tx_line.sv
rtl/lane/ohp_byte_shifter.sv
rtl/lane/ohp_lane_regs.sv
rtl/lane/ohp_persistence.sv
rtl/lane/ohp_pm_counter.sv
rtl/lane/ohp_rx_bip8.sv
rtl/lane/ohp_rx_framer.sv
rtl/lane/ohp_rx_monitor.sv
rtl/lane/ohp_rx_overhead.sv
rtl/lane/ohp_lane.sv
rtl/top/ohp_deskew_ram.sv
rtl/top/ohp_trace_ram.sv
rtl/top/ohp_gcc0_ram.sv
rtl/top/reset_ctrl.sv
rtl/top/apb_slave.sv
rtl/top/reg_master.sv
rtl/top/oh_engine.sv
rtl/top/deskew_slice.sv
rtl/top/deskew.sv
rtl/top/tx/tx_pace.sv
rtl/top/tx/tx_dist.sv
rtl/top/hochtor_ohp.sv
