tb/xcheck/xcheck_clock.sv
tb/xcheck/xcheck_watch.sv
tb/xcheck/xcheck_case_tb.sv
