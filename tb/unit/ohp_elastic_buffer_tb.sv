// ============================================================================
// ohp_elastic_buffer_tb.sv : unit testbench of the elastic buffer
// ============================================================================

`timescale 1ps/1ps

module ohp_elastic_buffer_tb;

  // Receive and transmit buffers of a lane, each at depths 12 and 6
  ohp_elastic_buffer_unit #(
    .CONFIG               ("rx12"),
    .DEPTH                (12),
    .WIDTH                (130),
    .READ_VIEW_REGISTERED (1'b1),
    .WRITE_PERIOD_PS      (1216.0),
    .READ_PERIOD_PS       (888.9)
  ) u_rx12 ();

  ohp_elastic_buffer_unit #(
    .CONFIG               ("rx6"),
    .DEPTH                (6),
    .WIDTH                (130),
    .READ_VIEW_REGISTERED (1'b1),
    .WRITE_PERIOD_PS      (1216.0),
    .READ_PERIOD_PS       (888.9)
  ) u_rx6 ();

  ohp_elastic_buffer_unit #(
    .CONFIG               ("tx12"),
    .DEPTH                (12),
    .WIDTH                (128),
    .READ_VIEW_REGISTERED (1'b0),
    .WRITE_PERIOD_PS      (888.9),
    .READ_PERIOD_PS       (1216.1)
  ) u_tx12 ();

  ohp_elastic_buffer_unit #(
    .CONFIG               ("tx6"),
    .DEPTH                (6),
    .WIDTH                (128),
    .READ_VIEW_REGISTERED (1'b0),
    .WRITE_PERIOD_PS      (888.9),
    .READ_PERIOD_PS       (1216.1)
  ) u_tx6 ();

  initial begin
    string config_name;
    if (!$value$plusargs("config=%s", config_name)
        || !(config_name inside {"rx12", "rx6", "tx12", "tx6"})) begin
      $display("unknown or missing +config");
      $display("CASE FAIL");
      $finish;
    end
  end

endmodule

// ============================================================================
// One buffer configuration with its clocks, stimulus and scoreboard
// ============================================================================

module ohp_elastic_buffer_unit #(
  parameter string CONFIG               = "rx12",
  parameter int    DEPTH                = 12,
  parameter int    WIDTH                = 130,
  parameter bit    READ_VIEW_REGISTERED = 1'b1,
  parameter real   WRITE_PERIOD_PS      = 1216.0,
  parameter real   READ_PERIOD_PS       = 888.9
);

  localparam int  LEVEL_BITS = 5;

  // reset pair sweep
  localparam int  OFFSETS        = 6;
  localparam real OFFSET_FIRST   = 1250.0;
  localparam real OFFSET_STEP    = 50.0;

  // clock stop sweep
  localparam int  STOP_PHASES    = 16;
  localparam int  STOP_LENGTHS   = 5;
  localparam real SLOW_PERIOD_PS = 4000.0;

  // A side learns of the other side's reset through two synchronizer stages
  // and its active flag, so its first three edges after the other side's
  // first reset edge may still move data of the old epoch. Counted in edges,
  // not time, because a stopped clock delays them.
  localparam int GRACE_EDGES = 3;

  // ==========================================================================
  // Clocks and the buffer
  // ==========================================================================

  logic                  write_clk;
  logic                  read_clk;
  logic                  write_srst_n = 1'b0;
  logic                  read_srst_n  = 1'b0;
  logic                  write_valid  = 1'b0;
  logic [WIDTH-1:0]      write_data   = '0;
  logic                  write_loss;
  logic [LEVEL_BITS-1:0] write_level;
  logic                  read_enable  = 1'b0;
  logic                  read_ready;
  logic [WIDTH-1:0]      read_data;
  logic [LEVEL_BITS-1:0] read_level;
  logic                  read_overflow;

  ohp_unit_clock u_write_clock (.clk (write_clk));
  ohp_unit_clock u_read_clock  (.clk (read_clk));

  ohp_elastic_buffer #(
    .WIDTH                (WIDTH),
    .DEPTH                (DEPTH),
    .LEVEL_BITS           (LEVEL_BITS),
    .READ_VIEW_REGISTERED (READ_VIEW_REGISTERED)
  ) dut (
    .write_clk     (write_clk),
    .write_srst_n  (write_srst_n),
    .read_clk      (read_clk),
    .read_srst_n   (read_srst_n),
    .scan_en       (1'b0),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_loss    (write_loss),
    .write_level   (write_level),
    .read_enable   (read_enable),
    .read_ready    (read_ready),
    .read_data     (read_data),
    .read_level    (read_level),
    .read_overflow (read_overflow)
  );

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  // Word n of the run is written with sequence number n. Epoch e starts at
  // the first edge at which a side samples its reset low. A word kept while
  // the read side's reset is asserted (early) must never be read. A word kept
  // in the write side's grace after a read reset starts (spare) may be read
  // or lost.
  int      word_epoch [$];
  int      word_tag   [$];
  bit      word_kept  [$];
  bit      word_early [$];
  bit      word_spare [$];
  realtime word_time  [$];

  int      epoch = 0;
  bit      epoch_by_read [$];
  realtime epoch_start   [$];
  longint  epoch_read_edges [$];

  bit      write_in_reset    = 1'b1;
  bit      read_in_reset     = 1'b1;
  realtime write_reset_start = -1.0e9;
  realtime read_reset_start  = -1.0e9;
  longint  write_edges       = 0;
  longint  read_edges        = 0;
  longint  write_reset_read_edges = -100;
  longint  read_reset_write_edges = -100;
  realtime write_reset_end   = -1.0e9;
  realtime read_reset_end    = -1.0e9;
  longint  last_read         = -1;

  bit      traffic       = 1'b0;
  bit      draining      = 1'b0;
  int      write_percent = 80;
  int      read_percent  = 90;
  int unsigned write_random = 32'h1234_5678;
  int unsigned read_random  = 32'h8765_4321;

  int      scenario       = 0;
  int      scenario_errors = 0;
  string   scenario_note  = "";
  int      trace_scenario = -1;
  bit      tracing        = 1'b0;
  int      reads_taken    = 0;
  int      failed         = 0;
  int      total          = 0;
  int      phases         = 16;
  int      positions      = 4;
  int      overflows      = 0;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [WIDTH-1:0] make_word(input int seq, input int tag);
    logic [127:0] body;
    body = {16'hEB5A, 16'(tag), 32'(seq), ~32'(seq), 32'(seq) * 32'h9E37_79B1};
    return WIDTH'(body);
  endfunction

  function automatic void report(input string message);
    if (scenario_errors < 4) begin
      $display("  scenario %0d (%s) t=%0t ps: %s", scenario, scenario_note, $time, message);
    end
    scenario_errors++;
  endfunction

  // Last reset of each side, from its first to its last edge sampled low,
  // in ns before now
  function automatic string reset_ages();
    return $sformatf(" [write reset %0.2f to %0.2f ns ago, read reset %0.2f to %0.2f ns ago]",
                     ($realtime - write_reset_start) / 1000.0, ($realtime - write_reset_end) / 1000.0,
                     ($realtime - read_reset_start) / 1000.0, ($realtime - read_reset_end) / 1000.0);
  endfunction

  function automatic void open_epoch(input bit by_read);
    epoch++;
    epoch_by_read.push_back(by_read);
    epoch_start.push_back($realtime);
    epoch_read_edges.push_back(read_edges);
    if (by_read) begin
      read_reset_start       = $realtime;
      read_reset_write_edges = write_edges;
    end else begin
      write_reset_start      = $realtime;
      write_reset_read_edges = read_edges;
    end
  endfunction

  initial begin
    epoch_by_read.push_back(1'b0);
    epoch_start.push_back(0.0);
    epoch_read_edges.push_back(0);
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  bit last_valid  = 1'b0;
  bit last_kept   = 1'b0;
  bit last_in_use = 1'b0;

  always @(posedge write_clk) begin
    bit kept;
    bit early;
    bit spare;
    bit force_access;
    bit want;

    write_edges++;
    if (!write_srst_n && !write_in_reset) begin
      open_epoch(1'b0);
    end
    if (!write_srst_n) begin
      write_reset_end = $realtime;
    end
    write_in_reset = !write_srst_n;

    // loss flag of the previous edge
    if (last_in_use && write_loss != (last_valid && !last_kept)) begin
      report($sformatf("write_loss is %0b after a write that was %s", write_loss,
                       last_kept ? "kept" : "discarded"));
    end

    // write at this edge
    kept = 1'b0;
    if (write_valid) begin
      kept      = write_srst_n && dut.write_accept;
      early     = kept && (read_in_reset || !read_srst_n);
      spare     = kept && write_edges - read_reset_write_edges <= GRACE_EDGES;
      if (kept && read_in_reset && !spare) begin
        report($sformatf("write of word %0d kept while the read side is in reset", word_epoch.size()));
      end
      word_epoch.push_back(epoch);
      word_tag.push_back(int'(write_data[111:96]));
      word_kept.push_back(kept);
      word_early.push_back(early);
      word_spare.push_back(spare);
      word_time.push_back($realtime);
    end
    last_valid  = write_valid;
    last_kept   = kept;
    last_in_use = write_srst_n;

    if (tracing) begin
      $display("%9t W srst %b valid %b accept %b | released %b active %b bank %b | rrel_seen %b ract_seen %b | count %2d gray %b level %2d | seq %0d",
               $time, write_srst_n, write_valid, dut.write_accept, dut.write_release, dut.write_active,
               dut.write_bank_active, dut.read_release_seen, dut.read_active_seen, dut.write_count,
               dut.write_gray, write_level, write_data[95:64]);
    end

    // Every reset and the first edge after it carry a write
    force_access = !write_srst_n || !read_srst_n || write_in_reset || read_in_reset;
    want = traffic && (next_random(write_random) % 100) < write_percent && write_level < DEPTH - 1;
    write_valid <= force_access || want;
    write_data  <= make_word(word_epoch.size(), epoch);
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  task automatic check_read();
    longint seq;
    bit     stale;
    int     lost;
    seq = longint'(read_data[95:64]);
    reads_taken++;

    if (seq >= word_epoch.size() || read_data != make_word(int'(seq), word_tag[seq])) begin
      report($sformatf("read a word never written (%h), last word read %0d%s", read_data, last_read,
                       reset_ages()));
      return;
    end
    if (!word_kept[seq]) begin
      report($sformatf("read word %0d, which the write side discarded%s", seq, reset_ages()));
      return;
    end
    if (word_early[seq]) begin
      report($sformatf("read word %0d, written at %0t ps while the read side was in reset%s",
                       seq, word_time[seq], reset_ages()));
      return;
    end

    stale = 1'b0;
    for (int e = word_epoch[seq] + 1; e <= epoch; e++) begin
      if (epoch_by_read[e] || read_edges - epoch_read_edges[e] > GRACE_EDGES) begin
        stale = 1'b1;
      end
    end
    if (stale) begin
      report($sformatf("read stale word %0d of epoch %0d, epoch now %0d, last word read %0d%s",
                       seq, word_epoch[seq], epoch, last_read, reset_ages()));
      return;
    end
    if (seq <= last_read) begin
      report($sformatf("read word %0d again or out of order, last word read %0d%s", seq, last_read,
                       reset_ages()));
      return;
    end

    lost = 0;
    for (longint k = last_read + 1; k < seq; k++) begin
      if (word_kept[k] && !word_early[k] && !word_spare[k] && word_epoch[k] == word_epoch[seq]) begin
        lost++;
      end
    end
    if (lost > 0) begin
      report($sformatf("%0d words lost before word %0d, last word read %0d%s", lost, seq, last_read,
                       reset_ages()));
    end
    last_read = seq;
  endtask

  always @(posedge read_clk) begin
    bit was_in_reset;
    bit force_access;

    read_edges++;
    if (!read_srst_n && !read_in_reset) begin
      open_epoch(1'b1);
    end
    if (!read_srst_n) begin
      read_reset_end = $realtime;
    end
    was_in_reset  = read_in_reset;
    read_in_reset = !read_srst_n;

    if (tracing) begin
      $display("%9t R srst %b enable %b ready %b | released %b active %b bank %b | wact_seen %b | gray_seen %b seen %2d count %2d index %2d | data %0d",
               $time, read_srst_n, read_enable, read_ready, dut.read_release, dut.read_active,
               dut.read_bank_active, dut.write_active_seen, dut.write_gray_seen,
               dut.write_count_seen, dut.read_count, dut.read_index, read_data[95:64]);
    end

    // valid must be low while either side is in reset
    if (was_in_reset && read_ready) begin
      report("read_ready high in a cycle after the read side sampled its reset");
    end
    if (write_in_reset && read_edges - write_reset_read_edges > GRACE_EDGES && read_ready) begin
      report("read_ready high while the write side is in reset");
    end
    if (read_overflow) begin
      overflows++;
    end

    if (read_srst_n && read_enable && read_ready) begin
      check_read();
    end

    // Every reset and the first edge after it carry a read attempt
    force_access = !write_srst_n || !read_srst_n || write_in_reset || read_in_reset;
    read_enable <= force_access || draining
                   || (traffic && (next_random(read_random) % 100) < read_percent);
  end

  // ==========================================================================
  // Scenario steps
  // ==========================================================================

  // Both clocks stop low, the read clock restarts phase_ps after the write
  // clock, and both sides leave reset. Words still in the buffer are dropped.
  task automatic restart(input real phase_ps, input int seed);
    realtime first;
    scenario_errors = 0;
    tracing         = scenario == trace_scenario;
    traffic         = 1'b0;
    write_srst_n    = 1'b0;
    read_srst_n     = 1'b0;
    u_write_clock.stop(1'b0);
    u_read_clock.stop(1'b0);
    #1000;
    first = $realtime + 100.0;
    u_write_clock.start(WRITE_PERIOD_PS, first);
    u_read_clock.start(READ_PERIOD_PS, first + phase_ps);

    write_random    = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    read_random     = 32'h6C07_8965 ^ (seed * 32'h85EB_CA6B);
    write_percent   = 55 + (next_random(write_random) % 45);
    read_percent    = 60 + (next_random(read_random) % 41);

    repeat (6) @(posedge write_clk);
    repeat (6) @(posedge read_clk);
    @(posedge write_clk);
    #100 write_srst_n = 1'b1;
    @(posedge read_clk);
    #100 read_srst_n = 1'b1;
    traffic = 1'b1;
  endtask

  // Reads until the buffer is empty, then every word kept since the last
  // reset must have been read
  task automatic drain();
    int lost;
    traffic  = 1'b0;
    draining = 1'b1;
    repeat (3 * DEPTH + 12) @(posedge read_clk);
    draining = 1'b0;
    lost = 0;
    for (longint k = last_read + 1; k < word_epoch.size(); k++) begin
      if (word_kept[k] && !word_early[k] && !word_spare[k] && word_epoch[k] == epoch) begin
        lost++;
      end
    end
    if (lost > 0) begin
      report($sformatf("%0d words of the last epoch never read, last word read %0d", lost, last_read));
    end
  endtask

  // Counts the scenario that has just ended and gives its mark for the map
  function automatic string close_scenario();
    failed += scenario_errors > 0;
    total++;
    scenario++;
    return scenario_errors > 0 ? "X" : ".";
  endfunction

  // Moves a reset boundary off a clock edge, so the pulse takes exactly one edge
  function automatic real clear_of_edges(input realtime boundary, input bit read_side);
    real shift;
    shift = 0.0;
    while (read_side ? u_read_clock.near_rise(boundary + shift, 3.0)
                     : u_write_clock.near_rise(boundary + shift, 3.0)) begin
      shift += 4.0;
    end
    return shift;
  endfunction

  // ==========================================================================
  // One-cycle reset of one side just after the other side's release
  // ==========================================================================

  // The first reset is released at a fraction (position + 0.5) / positions
  // of its own clock's period, and the second reset's pulse ends offset_ps
  // after that release. With stop_after above 0, the write clock is also held
  // low for 10 ns from the write side's edge stop_after after its release.
  task automatic reset_pair(input bit read_first, input int phase, input int position,
                            input real offset_ps, input int hold, input int stop_after = 0);
    realtime released;
    realtime low;
    real     shift;
    restart(phase * READ_PERIOD_PS / phases, scenario);
    repeat (40) @(posedge write_clk);

    if (!read_first) begin
      @(posedge write_clk);
      #100 write_srst_n = 1'b0;
      repeat (hold) @(posedge write_clk);
      #((position + 0.5) * WRITE_PERIOD_PS / positions) write_srst_n = 1'b1;
      released = $realtime;
      low   = released + offset_ps - READ_PERIOD_PS;
      shift = clear_of_edges(low, 1'b1);
      fork
        begin
          #(low + shift - $realtime) read_srst_n = 1'b0;
          #(READ_PERIOD_PS) read_srst_n = 1'b1;
        end
        if (stop_after > 0) begin
          repeat (stop_after) @(posedge write_clk);
          u_write_clock.stop(1'b0);
          #10000;
          u_write_clock.start(WRITE_PERIOD_PS, $realtime);
        end
      join
    end else begin
      @(posedge read_clk);
      #100 read_srst_n = 1'b0;
      repeat (hold) @(posedge read_clk);
      #((position + 0.5) * READ_PERIOD_PS / positions) read_srst_n = 1'b1;
      released = $realtime;
      low   = released + offset_ps - WRITE_PERIOD_PS;
      shift = clear_of_edges(low, 1'b0);
      #(low + shift - $realtime) write_srst_n = 1'b0;
      #(WRITE_PERIOD_PS) write_srst_n = 1'b1;
    end

    repeat (80) @(posedge write_clk);
    drain();
  endtask

  task automatic case_reset_pair(input bit read_first);
    int    holds [2];
    real   offset_ps;
    string map;
    holds = '{2, 12};
    for (int h = 0; h < 2; h++) begin
      for (int o = 0; o < OFFSETS; o++) begin
        offset_ps = OFFSET_FIRST + o * OFFSET_STEP;
        for (int r = 0; r < positions; r++) begin
          map = "";
          for (int p = 0; p < phases; p++) begin
            scenario_note = $sformatf("%s reset %0d cycles, release %0d/%0d, phase %0d/%0d, offset %0.0f ps",
                                      read_first ? "read" : "write", holds[h], r, positions, p, phases,
                                      offset_ps);
            reset_pair(read_first, p, r, offset_ps, holds[h]);
            map = {map, close_scenario()};
          end
          $display("map %s reset %2d cycles, offset %4.0f ps, release %0d/%0d: %s",
                   read_first ? "read " : "write", holds[h], offset_ps, r, positions, map);
        end
      end
    end
  endtask

  // The read reset's pulse ends 1.25 to 3.75 ns after the write side's
  // release, and the write clock stops for 10 ns on the way
  task automatic case_reset_pair_stop();
    real   offset_ps;
    string map;
    for (int stop_after = 4; stop_after <= 5; stop_after++) begin
      for (int o = 0; o < 11; o++) begin
        offset_ps = OFFSET_FIRST + o * 250.0;
        for (int r = 0; r < positions; r++) begin
          map = "";
          for (int p = 0; p < phases; p++) begin
            scenario_note = $sformatf("write reset 2 cycles, release %0d/%0d, phase %0d/%0d, offset %0.0f ps, stop after edge %0d",
                                      r, positions, p, phases, offset_ps, stop_after);
            reset_pair(1'b0, p, r, offset_ps, 2, stop_after);
            map = {map, close_scenario()};
          end
          $display("map stop after edge %0d, offset %4.0f ps, release %0d/%0d: %s", stop_after, offset_ps,
                   r, positions, map);
        end
      end
    end
  endtask

  // ==========================================================================
  // Write clock stopped in mid-traffic and restarted
  // ==========================================================================

  task automatic clock_stop(input bit hold_high, input real stop_ns, input real period_ps, input int phase);
    restart(phase * READ_PERIOD_PS / STOP_PHASES, scenario);
    repeat (40) @(posedge write_clk);
    u_write_clock.stop(hold_high);
    #(stop_ns * 1000.0);
    u_write_clock.start(period_ps, $realtime);
    repeat (60) @(posedge write_clk);
    drain();
  endtask

  task automatic case_clock_stop(input real period_ps);
    real   lengths [STOP_LENGTHS];
    string map;
    lengths = '{3.0, 8.5, 27.0, 71.3, 200.0};
    for (int level = 0; level < 2; level++) begin
      for (int l = 0; l < STOP_LENGTHS; l++) begin
        map = "";
        for (int p = 0; p < STOP_PHASES; p++) begin
          scenario_note = $sformatf("held %s %0.1f ns, restart %0.1f ps, phase %0d/%0d",
                                    level ? "high" : "low", lengths[l], period_ps, p, STOP_PHASES);
          clock_stop(level[0], lengths[l], period_ps, p);
          map = {map, close_scenario()};
        end
        $display("map held %s %5.1f ns: %s", level ? "high" : "low ", lengths[l], map);
      end
    end
  endtask

  // A read reset of hold cycles, and the write clock stopped at the rise-th
  // write edge after the read reset's first edge, then restarted at period_ps
  task automatic stop_read_reset(input bit hold_high, input real stop_ns, input real period_ps,
                                 input int rise, input int hold, input int phase);
    restart(phase * READ_PERIOD_PS / STOP_PHASES, scenario);
    repeat (40) @(posedge write_clk);
    @(posedge read_clk);
    #100 read_srst_n = 1'b0;
    fork
      begin
        repeat (hold) @(posedge read_clk);
        #100 read_srst_n = 1'b1;
      end
      begin
        @(posedge read_clk);
        repeat (rise) @(posedge write_clk);
        u_write_clock.stop(hold_high);
        #(stop_ns * 1000.0);
        u_write_clock.start(period_ps, $realtime);
      end
    join
    repeat (60) @(posedge write_clk);
    drain();
  endtask

  task automatic case_stop_read_reset(input real period_ps);
    real   lengths [3];
    int    holds [2];
    string map;
    lengths = '{3.0, 27.0, 200.0};
    holds   = '{1, 3};
    for (int h = 0; h < 2; h++) begin
      for (int level = 0; level < 2; level++) begin
        for (int l = 0; l < 3; l++) begin
          map = "";
          for (int rise = 0; rise < 5; rise++) begin
            for (int p = 0; p < STOP_PHASES / 2; p++) begin
              scenario_note = $sformatf("read reset %0d cycles, held %s %0.1f ns after rise %0d, restart %0.1f ps, phase %0d/%0d",
                                        holds[h], level ? "high" : "low", lengths[l], rise, period_ps, p,
                                        STOP_PHASES / 2);
              stop_read_reset(level[0], lengths[l], period_ps, rise, holds[h], p);
              map = {map, close_scenario()};
            end
            map = {map, " "};
          end
          $display("map read reset %0d cycles, held %s %5.1f ns, rises 0 to 4: %s", holds[h],
                   level ? "high" : "low ", lengths[l], map);
        end
      end
    end
  endtask

  // ==========================================================================
  // Reset of one side alone
  // ==========================================================================

  task automatic reset_alone(input bit read_side, input int hold, input int position, input int phase);
    restart(phase * READ_PERIOD_PS / phases, scenario);
    repeat (40) @(posedge write_clk);
    if (read_side) begin
      @(posedge read_clk);
      #((position + 0.5) * READ_PERIOD_PS / positions) read_srst_n = 1'b0;
      repeat (hold) @(posedge read_clk);
      #100 read_srst_n = 1'b1;
    end else begin
      @(posedge write_clk);
      #((position + 0.5) * WRITE_PERIOD_PS / positions) write_srst_n = 1'b0;
      repeat (hold) @(posedge write_clk);
      #100 write_srst_n = 1'b1;
    end
    repeat (80) @(posedge write_clk);
    drain();
  endtask

  task automatic case_reset_alone();
    int    holds [5];
    string map;
    holds = '{1, 2, 3, 5, 12};
    for (int side = 0; side < 2; side++) begin
      for (int h = 0; h < 5; h++) begin
        for (int r = 0; r < positions; r++) begin
          map = "";
          for (int p = 0; p < phases; p++) begin
            scenario_note = $sformatf("%s reset alone %0d cycles, assertion %0d/%0d, phase %0d/%0d",
                                      side ? "read" : "write", holds[h], r, positions, p, phases);
            reset_alone(side[0], holds[h], r, p);
            map = {map, close_scenario()};
          end
          $display("map %s reset alone %2d cycles, assertion %0d/%0d: %s", side ? "read " : "write",
                   holds[h], r, positions, map);
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string config_name;
    string case_name;
    if ($value$plusargs("config=%s", config_name) && config_name == CONFIG) begin
      void'($value$plusargs("trace=%d", trace_scenario));
      void'($value$plusargs("phases=%d", phases));
      void'($value$plusargs("positions=%d", positions));
      if (!$value$plusargs("case=%s", case_name)) begin
        case_name = "";
      end
      case (case_name)
        "reset_alone":             case_reset_alone();
        "reset_after_write":       case_reset_pair(1'b0);
        "reset_after_read":        case_reset_pair(1'b1);
        "reset_after_write_stop":  case_reset_pair_stop();
        "stop_slow":               case_clock_stop(SLOW_PERIOD_PS);
        "stop_nominal":            case_clock_stop(WRITE_PERIOD_PS);
        "stop_read_reset_slow":    case_stop_read_reset(SLOW_PERIOD_PS);
        "stop_read_reset_nominal": case_stop_read_reset(WRITE_PERIOD_PS);
        default:                   $display("unknown case '%s'", case_name);
      endcase
      $display("%s %s: %0d of %0d scenarios failed, %0d words written, %0d read, %0d overflows",
               CONFIG, case_name, failed, total, word_epoch.size(), reads_taken, overflows);
      if (failed == 0 && total > 0) begin
        $display("CASE PASS");
      end else begin
        $display("CASE FAIL");
      end
      $finish;
    end
  end

endmodule
