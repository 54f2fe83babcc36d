// ============================================================================
// ohp_tb_lane.sv : line source and checkers of one lane
// ============================================================================

`timescale 1ps/1ps

module ohp_tb_lane
  import ohp_pkg::*;
  import ohp_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        core_clk,
  input  logic        tx_clk,

  // line receive source
  input  line_ctrl_t  ctrl,
  input  logic [7:0]  rx_mfas_base,
  output logic        rx_clk,
  output word_t       line_rx_data,
  output logic        line_rx_valid,
  output int          gen_frame,
  output int          gen_index,

  // ODUCn receive slice
  input  logic        oduc_rx_valid,
  input  logic        oduc_rx_sof,
  input  logic        oduc_rx_ready,
  input  word_t       oduc_rx_word,

  // words read while the check is off are not checked, and the next one must
  // carry sof
  input  logic        oduc_check_enable,

  // reset barriers: no word sent or transferred before the barrier time may
  // leave after it has been applied
  input  longint      rx_barrier_ps,
  input  int          rx_barrier_arm,
  input  longint      oduc_barrier_ps,
  input  int          oduc_barrier_arm,
  input  longint      tx_barrier_ps,
  input  int          tx_barrier_arm,

  // ODUCn transmit transfers
  input  logic        framer_accept,
  input  logic        check_enable,
  input  int          framer_frame,
  input  int          framer_index,
  input  logic [7:0]  framer_mfas_base,

  // line transmit
  input  word_t       line_tx_data,
  input  logic        line_tx_valid,
  input  tx_expect_t  tx_expect,
  input  logic [63:0] tti_known,
  input  logic        fill_allowed,
  input  int          resync_request,

  // results
  output int          rx_errors,
  output int          rx_words,
  output int          rx_skipped,
  output int          rx_jumps,
  output int          tx_errors,
  output int          tx_words,
  output int          tx_fills,
  output int          tx_lost,
  output int          tx_position,
  output int          tx_realigns,
  output int          tx_bei_sum,
  output int          tx_heads,
  output int          tx_bip_checks,
  output logic [15:0] tx_head_gcc0,
  output logic [7:0]  tx_head_status,
  output logic        tx_strict,
  output longint      latency_min_ps,
  output longint      latency_max_ps,
  output int          level_min,
  output int          level_max,
  input  int          latency_clear,
  input  longint      core_period_ps,
  input  longint      tx_period_ps
);

  localparam int RING_WORDS  = 2048;
  localparam int QUEUE_WORDS = 256;
  localparam int SEARCH      = 64;
  localparam int REPORT_MAX  = 8;

  // ==========================================================================
  // Receive clock
  // ==========================================================================

  logic rx_clk_free;

  ohp_tb_clock u_rx_clock (
    .enable   (!ctrl.clock_stop && !ctrl.clock_hold),
    .clk_free (rx_clk_free),
    .clk      (rx_clk)
  );

  // ==========================================================================
  // Line source
  // ==========================================================================

  word_t      sent_ring [RING_WORDS];
  int         sent_tag  [RING_WORDS];
  longint     sent_time [RING_WORDS];
  logic [7:0] bip_history [4];
  logic [7:0] bip_accumulator;
  bit         bip_running;
  int         position;

  word_t      held_word;
  int         held_position;
  bit         held_valid;
  word_t      previous_aligned;
  int         edge_count;

  task automatic start(input int lead_words);
    position = FRAME_WORDS - lead_words;
    bip_history[3] = rx_frame_bip(LANE, -1);
    bip_history[0] = rx_frame_bip(LANE, 0);
    bip_running = 1'b0;
    for (int slot = 0; slot < RING_WORDS; slot++) begin
      sent_tag[slot] = -1;
    end
  endtask

  function automatic word_t line_word(int frame, int index, word_t clean);
    word_t      word;
    logic [7:0] mfas;
    logic [7:0] status;
    logic [3:0] bei;
    word = clean;
    if (index == 0) begin
      mfas = 8'(rx_mfas_base + frame);
      bei = (frame == int'(ctrl.bei_frame)) ? ctrl.bei_once : ctrl.bei;
      status = {bei, ctrl.bdi, ctrl.iae, 2'b00};
      word = rx_overhead_word(LANE, frame, mfas, rx_trace_byte(LANE, int'(mfas[5:0])),
                              bip_history[(frame + 2) % 4], status);
      if (frame >= int'(ctrl.fas_error_first) && frame <= int'(ctrl.fas_error_last)) begin
        for (int position = 0; position < 6; position++) begin
          if (ctrl.fas_error_bytes[position]) begin
            word = set_byte(word, position, 8'h00);
          end
        end
      end
      if (frame == int'(ctrl.bip_mask_frame)) begin
        word = set_byte(word, BYTE_SM_BIP, get_byte(word, BYTE_SM_BIP) ^ ctrl.bip_mask);
      end
    end
    if (frame == int'(ctrl.flip_frame)) begin
      for (int bit_index = 0; bit_index < int'(ctrl.flip_bits); bit_index++) begin
        if (index == 10 + 17 * bit_index) begin
          word[9 * bit_index] = ~word[9 * bit_index];
        end
      end
    end
    return word;
  endfunction

  // The word driven at one edge is taken at the next, so its ring entry is written
  // one edge late, once it is known whether the lane saw that edge. The ring holds
  // frame-aligned words. A byte shift s puts frame byte 0 at line byte s, so each
  // line word carries the last s bytes of the previous aligned word.
  always @(posedge rx_clk_free) begin
    int    frame;
    int    index;
    int    shift;
    word_t clean;
    word_t word;
    word_t line;
    // a held clock holds the source as well
    if (!ctrl.clock_hold || rx_clk) begin
      if (held_valid) begin
        sent_ring[held_position % RING_WORDS] <= held_word;
        sent_tag[held_position % RING_WORDS]  <= (ctrl.clock_stop || ctrl.silent) ? -1 : held_position;
        sent_time[held_position % RING_WORDS] <= longint'($time);
      end

      // gap in the line, valid low over a word that is never taken
      if (ctrl.gap_every != 0 && edge_count % int'(ctrl.gap_every) == LANE % int'(ctrl.gap_every)) begin
        line_rx_data  <= ~line_rx_data;
        line_rx_valid <= 1'b0;
        held_valid    <= 1'b0;
      end else begin
        frame = position / FRAME_WORDS;
        index = position % FRAME_WORDS;
        clean = rx_clean_word(LANE, frame, index);
        word = line_word(frame, index, clean);

        if (index == 0) begin
          bip_accumulator = 8'h00;
          bip_running = 1'b1;
        end
        bip_accumulator = bip_accumulator ^ bip_word(clean, index);
        if (index == FRAME_WORDS - 1 && bip_running) begin
          bip_history[(frame + 4) % 4] <= bip_accumulator;
        end

        shift = int'(ctrl.byte_shift);
        line = word;
        if (shift != 0) begin
          line = (previous_aligned << (8 * (WORD_BYTES - shift))) | (word >> (8 * shift));
        end
        previous_aligned = word;

        line_rx_data  <= line;
        line_rx_valid <= !ctrl.silent;
        held_word     <= word;
        held_position <= position;
        held_valid    <= !ctrl.silent;
        gen_frame     <= frame;
        gen_index     <= index;
        position      <= position + 1;
      end
      edge_count++;
    end
  end

  initial begin
    held_valid = 1'b0;
    line_rx_valid = 1'b0;
    line_rx_data = '0;
    previous_aligned = '0;
    edge_count = 0;
  end

  // ==========================================================================
  // ODUCn receive check
  // ==========================================================================

  // A new alignment shows at the port as a valid word after at least
  // ALIGN_GAP cycles of valid low. A receive reset of this lane takes effect at
  // the next alignment, from which no word taken from the line before the reset
  // may come out.
  localparam int ALIGN_GAP = 16;

  bit     rx_synced;
  int     rx_last;
  longint oduc_barrier;
  int     oduc_barrier_seen;
  longint rx_barrier;
  longint rx_barrier_pending;
  int     rx_barrier_seen;
  bit     rx_barrier_armed;
  int     valid_low_run;

  initial begin
    oduc_barrier = -1;
    oduc_barrier_seen = 0;
    rx_barrier = -1;
    rx_barrier_seen = 0;
    rx_barrier_armed = 1'b0;
    valid_low_run = ALIGN_GAP;
    rx_synced = 1'b0;
    rx_errors = 0;
    rx_words = 0;
    rx_skipped = 0;
    rx_jumps = 0;
  end

  task automatic rx_fail(input string message);
    rx_errors++;
    if (rx_errors <= REPORT_MAX) begin
      $display("BENCH ERROR %0t ps lane %0d oduc_rx: %s", $time, LANE, message);
    end
  endtask

  function automatic int frame_from_tag(logic [15:0] tag);
    logic [15:0] behind;
    behind = 16'(gen_frame) - tag;
    return gen_frame - int'(behind);
  endfunction

  always @(posedge core_clk) begin
    int seen;
    int slot;
    if (oduc_barrier_arm != oduc_barrier_seen) begin
      oduc_barrier_seen = oduc_barrier_arm;
      oduc_barrier = oduc_barrier_ps;
    end
    if (rx_barrier_arm != rx_barrier_seen) begin
      rx_barrier_seen = rx_barrier_arm;
      rx_barrier_pending = rx_barrier_ps;
      rx_barrier_armed = 1'b1;
    end

    // alignment start
    if (oduc_rx_valid === 1'b1 && valid_low_run >= ALIGN_GAP) begin
      if (rx_barrier_armed) begin
        rx_barrier = rx_barrier_pending;
        rx_barrier_armed = 1'b0;
      end
    end
    valid_low_run = oduc_rx_valid === 1'b1 ? 0 : valid_low_run + 1;

    if (!oduc_check_enable) begin
      rx_synced = 1'b0;
    end else if (oduc_rx_valid && oduc_rx_ready && check_enable) begin
      if (oduc_rx_sof) begin
        seen = frame_from_tag(oduc_rx_word[15:0]) * FRAME_WORDS;
        if (rx_synced && seen <= rx_last) begin
          rx_fail($sformatf("sof repeats position %0d after %0d", seen, rx_last));
        end else if (rx_synced && seen != rx_last + 1) begin
          rx_skipped += seen - rx_last - 1;
          rx_jumps++;
        end
        rx_synced = 1'b1;
      end else begin
        seen = rx_last + 1;
        if (!rx_synced) begin
          rx_fail("valid word before the first sof");
        end else if (seen % FRAME_WORDS == 0) begin
          rx_fail($sformatf("word 0 of frame %0d without sof", seen / FRAME_WORDS));
        end
      end
      slot = seen % RING_WORDS;
      if (rx_synced && sent_tag[slot] != seen) begin
        rx_fail($sformatf("frame %0d word %0d was never sent (ring holds %0d)",
                          seen / FRAME_WORDS, seen % FRAME_WORDS, sent_tag[slot]));
      end else if (rx_synced && sent_ring[slot] !== oduc_rx_word) begin
        rx_fail($sformatf("frame %0d word %0d: expected %h seen %h",
                          seen / FRAME_WORDS, seen % FRAME_WORDS, sent_ring[slot], oduc_rx_word));
      end else if (rx_synced && sent_time[slot] <= oduc_barrier) begin
        rx_fail($sformatf("frame %0d word %0d was taken from the line at %0d ps, before the core reset at %0d ps",
                          seen / FRAME_WORDS, seen % FRAME_WORDS, sent_time[slot], oduc_barrier));
      end else if (rx_synced && sent_time[slot] <= rx_barrier) begin
        rx_fail($sformatf("frame %0d word %0d was taken from the line at %0d ps, before the receive reset at %0d ps",
                          seen / FRAME_WORDS, seen % FRAME_WORDS, sent_time[slot], rx_barrier));
      end
      rx_last = seen;
      rx_words++;
    end
  end

  // ==========================================================================
  // Transmit queue
  // ==========================================================================

  int     queue_frame [QUEUE_WORDS];
  int     queue_index [QUEUE_WORDS];
  longint queue_time  [QUEUE_WORDS];
  int     queue_head;
  int     queue_tail;

  initial begin
    queue_head = 0;
    queue_tail = 0;
  end

  always @(posedge core_clk) begin
    if (framer_accept) begin
      queue_frame[queue_tail % QUEUE_WORDS] = framer_frame;
      queue_index[queue_tail % QUEUE_WORDS] = framer_index;
      queue_time[queue_tail % QUEUE_WORDS]  = longint'($time);
      queue_tail++;
      if (queue_tail - queue_head > QUEUE_WORDS) begin
        tx_fail("more framer words in flight than the queue holds");
        queue_head = queue_tail - QUEUE_WORDS;
      end
    end
  end

  function automatic word_t expected_word(int entry, bit head);
    word_t word;
    word = framer_word(LANE, queue_frame[entry % QUEUE_WORDS], queue_index[entry % QUEUE_WORDS],
                       framer_mfas_base);
    if (tx_expect.subst == SUBST_AIS || tx_expect.subst == SUBST_LCK) begin
      word = substitute(word, head, int'(tx_expect.subst));
    end
    return word;
  endfunction

  // ==========================================================================
  // Line transmit check
  // ==========================================================================

  int         lane_index;
  int         lane_frame;
  logic [7:0] tx_bip_history [4];
  bit         tx_bip_valid [4];
  logic [7:0] tx_bip_accumulator;
  bit         tx_bip_running;
  bit         tx_started;
  int         resync_seen;

  initial begin
    tx_errors = 0;
    tx_words = 0;
    tx_fills = 0;
    tx_lost = 0;
    tx_realigns = 0;
    tx_bei_sum = 0;
    tx_heads = 0;
    tx_bip_checks = 0;
    tx_strict = 1'b0;
    tx_started = 1'b0;
    tx_bip_running = 1'b0;
    lane_index = 0;
    lane_frame = 0;
    resync_seen = 0;
    latency_min_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    latency_max_ps = 0;
    level_min = 1_000;
    level_max = 0;
    for (int slot = 0; slot < 4; slot++) begin
      tx_bip_valid[slot] = 1'b0;
    end
  end

  task automatic tx_fail(input string message);
    tx_errors++;
    if (tx_errors <= REPORT_MAX) begin
      $display("BENCH ERROR %0t ps lane %0d line_tx: %s", $time, LANE, message);
    end
  endtask

  task automatic leave_strict();
    tx_strict = 1'b0;
    tx_bip_running = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      tx_bip_valid[slot] = 1'b0;
    end
  endtask

  function automatic bit field_ok(logic [1:0] mode, logic value);
    return mode == 2'(EXPECT_ANY) || value == mode[0];
  endfunction

  task automatic check_head(word_t seen, int entry, bit framer_head);
    word_t      framer;
    logic [7:0] mfas;
    logic [7:0] status;
    logic [7:0] bip_expected;
    logic [15:0] gcc0;

    framer = expected_word(entry, 1'b1);
    mfas = get_byte(seen, BYTE_MFAS);
    status = get_byte(seen, BYTE_SM_STATUS);
    gcc0 = {get_byte(seen, BYTE_GCC0_HI), get_byte(seen, BYTE_GCC0_LO)};

    if (seen[127:80] !== FAS_PATTERN) begin
      tx_fail($sformatf("frame %0d: FAS %h", lane_frame, seen[127:80]));
    end
    if (framer_head && mfas !== get_byte(framer, BYTE_MFAS)) begin
      tx_fail($sformatf("frame %0d: MFAS %h, framer sent %h", lane_frame, mfas, get_byte(framer, BYTE_MFAS)));
    end
    if (tti_known[mfas[5:0]] && get_byte(seen, BYTE_SM_TTI) !== tx_trace_byte(LANE, int'(mfas[5:0]))) begin
      tx_fail($sformatf("MFAS %h: TTI %h, trace byte %h", mfas, get_byte(seen, BYTE_SM_TTI),
                        tx_trace_byte(LANE, int'(mfas[5:0]))));
    end
    if (tx_expect.bip_check && tx_bip_valid[(lane_frame + 2) % 4]) begin
      bip_expected = tx_bip_history[(lane_frame + 2) % 4] ^ {8{tx_expect.bip_invert}};
      tx_bip_checks++;
      if (get_byte(seen, BYTE_SM_BIP) !== bip_expected) begin
        tx_fail($sformatf("frame %0d: BIP-8 %h, expected %h", lane_frame, get_byte(seen, BYTE_SM_BIP),
                          bip_expected));
      end
    end
    if (status[1:0] !== 2'b00) begin
      tx_fail($sformatf("frame %0d: status reserved bits %b", lane_frame, status[1:0]));
    end
    if (!field_ok(tx_expect.bdi, status[3])) begin
      tx_fail($sformatf("frame %0d: BDI %b", lane_frame, status[3]));
    end
    if (!field_ok(tx_expect.iae, status[2])) begin
      tx_fail($sformatf("frame %0d: IAE %b", lane_frame, status[2]));
    end
    if (tx_expect.bei == 2'(EXPECT_CLEAR) && status[7:4] !== 4'd0) begin
      tx_fail($sformatf("frame %0d: BEI %h", lane_frame, status[7:4]));
    end
    if (status[7:4] <= 4'd8) begin
      tx_bei_sum += int'(status[7:4]);
    end
    if (tx_expect.gcc0 == 2'(GCC0_ZERO) && gcc0 !== 16'h0000) begin
      tx_fail($sformatf("frame %0d: GCC0 %h with insert off", lane_frame, gcc0));
    end
    if (seen[31:0] !== framer[31:0] && tx_expect.subst != 2'(SUBST_ANY)) begin
      tx_fail($sformatf("frame %0d: bytes 12-15 %h, expected %h", lane_frame, seen[31:0], framer[31:0]));
    end
    tx_head_gcc0 <= gcc0;
    tx_head_status <= status;
    tx_heads++;
  endtask

  function automatic bit loose_match(word_t seen, int entry);
    word_t framer;
    framer = expected_word(entry, 1'b0);
    if (seen === framer || tx_expect.subst == 2'(SUBST_ANY)) begin
      return 1'b1;
    end
    return seen[127:80] == FAS_PATTERN && seen[31:0] == framer[31:0];
  endfunction

  // The word seen now left the buffer at the previous tx_clk edge. Every word that
  // had reached its buffer write (4 core cycles after its transfer) by that edge and
  // was not read before it counts in the level, the word taken included.
  task automatic measure_latency(int entry);
    longint latency;
    longint read_edge;
    int     level;
    latency = longint'($time) - queue_time[entry % QUEUE_WORDS];
    if (latency < latency_min_ps) begin
      latency_min_ps = latency;
    end
    if (latency > latency_max_ps) begin
      latency_max_ps = latency;
    end
    read_edge = longint'($time) - tx_period_ps;
    level = 0;
    while (entry + level < queue_tail
           && queue_time[(entry + level) % QUEUE_WORDS] + 4 * core_period_ps <= read_edge) begin
      level++;
    end
    if (level < level_min) begin
      level_min = level;
    end
    if (level > level_max) begin
      level_max = level;
    end
  endtask

  // BIP-8 of lane frame n is kept in slot n mod 4 and checked in the head of frame n+2
  task automatic start_frame();
    lane_frame++;
    tx_bip_accumulator = 8'h00;
    tx_bip_running = 1'b1;
  endtask

  task automatic end_word(word_t seen);
    tx_bip_accumulator = tx_bip_accumulator ^ bip_word(seen, lane_index);
    if (lane_index == 0) begin
      tx_bip_valid[lane_frame % 4] = 1'b0;
    end
    if (lane_index == FRAME_WORDS - 1 && tx_bip_running) begin
      tx_bip_history[lane_frame % 4] = tx_bip_accumulator;
      tx_bip_valid[lane_frame % 4] = 1'b1;
    end
    lane_index = (lane_index + 1) % FRAME_WORDS;
  endtask

  task automatic check_strict(word_t seen);
    word_t expected;
    bit    framer_head;

    if (queue_head == queue_tail) begin
      if (seen == '1 || (lane_index == 0 && seen[31:0] == 32'hFFFF_FFFF)) begin
        fill_word(seen);
      end else begin
        tx_fail($sformatf("line word %h with no framer word in flight", seen));
        leave_strict();
      end
      return;
    end

    // An all-ones word is data while AIS may be on, unless fills are expected
    framer_head = queue_index[queue_head % QUEUE_WORDS] == 0;
    expected = expected_word(queue_head, lane_index == 0 || framer_head);
    if ((fill_allowed || tx_expect.subst == 2'(SUBST_NONE) || tx_expect.subst == 2'(SUBST_LCK))
        && ((lane_index != 0 && seen == '1 && expected != '1)
            || (lane_index == 0 && seen[31:0] == 32'hFFFF_FFFF && expected[31:0] != 32'hFFFF_FFFF))) begin
      fill_word(seen);
      return;
    end

    // A sof out of place ends the frame in progress, which is then as short as
    // it came and has its BIP-8 sent two frames on like any other
    if (framer_head && lane_index != 0) begin
      tx_realigns++;
      if (tx_bip_running) begin
        tx_bip_history[lane_frame % 4] = tx_bip_accumulator;
        tx_bip_valid[lane_frame % 4] = 1'b1;
      end
      lane_index = 0;
      tx_bip_running = 1'b0;
    end
    if (lane_index == 0) begin
      start_frame();
      check_head(seen, queue_head, framer_head);
    end else if (tx_expect.subst != 2'(SUBST_ANY) && seen !== expected) begin
      tx_fail($sformatf("frame %0d word %0d (framer frame %0d word %0d): expected %h seen %h",
                        lane_frame, lane_index, queue_frame[queue_head % QUEUE_WORDS],
                        queue_index[queue_head % QUEUE_WORDS], expected, seen));
      queue_head++;
      leave_strict();
      return;
    end
    measure_latency(queue_head);
    queue_head++;
    end_word(seen);
  endtask

  task automatic fill_word(word_t seen);
    tx_fills++;
    if (!fill_allowed) begin
      tx_fail($sformatf("fill word at frame %0d word %0d", lane_frame, lane_index));
    end
    if (lane_index == 0) begin
      start_frame();
      if (seen[127:80] !== FAS_PATTERN) begin
        tx_fail($sformatf("frame %0d: FAS %h in a filled head", lane_frame, seen[127:80]));
      end
    end
    end_word(seen);
  endtask

  task automatic check_resync(word_t seen);
    bit found;
    if (seen == '1) begin
      tx_fills++;
      if (!fill_allowed) begin
        tx_fail("fill word while resynchronizing");
      end
      return;
    end
    found = 1'b0;
    for (int offset = 0; offset < SEARCH && !found; offset++) begin
      if (queue_head + offset < queue_tail && loose_match(seen, queue_head + offset)) begin
        found = 1'b1;
        tx_lost += offset;
        queue_head += offset;
        measure_latency(queue_head);
        if (queue_index[queue_head % QUEUE_WORDS] == 0) begin
          tx_strict = 1'b1;
          lane_index = 0;
          start_frame();
          check_head(seen, queue_head, 1'b1);
          end_word(seen);
        end
        queue_head++;
      end
    end
    if (!found) begin
      tx_fail($sformatf("line word %h matches no framer word in flight (stale or repeated)", seen));
    end
  endtask

  int     latency_clear_seen;
  int     tx_barrier_seen;
  bit     tx_barrier_armed;
  longint tx_barrier_pending;

  initial begin
    latency_clear_seen = 0;
    tx_barrier_seen = 0;
    tx_barrier_armed = 1'b0;
  end

  always @(posedge tx_clk) begin
    if (resync_request != resync_seen) begin
      resync_seen = resync_request;
      tx_started = 1'b0;
      leave_strict();
    end

    // Once the line shows the read side stopped, every framer word transferred
    // before the barrier is gone, so a stale or repeated word matches nothing
    if (tx_barrier_arm != tx_barrier_seen) begin
      tx_barrier_seen = tx_barrier_arm;
      tx_barrier_pending = tx_barrier_ps;
      tx_barrier_armed = 1'b1;
    end
    if (tx_barrier_armed && line_tx_valid === 1'b0) begin
      tx_barrier_armed = 1'b0;
      while (queue_head < queue_tail && queue_time[queue_head % QUEUE_WORDS] <= tx_barrier_pending) begin
        queue_head++;
      end
      tx_started = 1'b0;
      leave_strict();
    end

    if (latency_clear != latency_clear_seen) begin
      latency_clear_seen = latency_clear;
      latency_min_ps = 64'h7FFF_FFFF_FFFF_FFFF;
      latency_max_ps = 0;
      level_min = 1_000;
      level_max = 0;
    end

    if (line_tx_valid && check_enable) begin
      tx_started = 1'b1;
      tx_words++;
      if (tx_strict) begin
        check_strict(line_tx_data);
      end else begin
        check_resync(line_tx_data);
      end
      tx_position = queue_head;
    end else if (tx_started && tx_expect.steady) begin
      tx_fail("line_tx_valid fell while sending");
      tx_started = 1'b0;
    end
  end

endmodule
