tb/xcheck/xcheck_clock.sv
tb/xcheck/xcheck_watch.sv
tb/xcheck/xcheck_lane_tb.sv
