// ============================================================================
// deskew.sv : lane deskew buffer and lockstep ODUCn receive output
// ============================================================================

module deskew
  import ohp_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_srst_n,
  input  logic                       scan_en,

  // lane receive words
  input  logic [LANES*WORD_BITS-1:0] lane_rx_data,
  input  logic [LANES-1:0]           lane_rx_valid,
  input  logic [LANES-1:0]           lane_rx_sof,
  input  logic [LANES-1:0]           lane_rx_inframe,

  // ODUCn receive
  output logic [LANES*WORD_BITS-1:0] oduc_rx_data,
  output logic                       oduc_rx_valid,
  output logic                       oduc_rx_sof,
  input  logic                       oduc_rx_ready,

  // control and status
  input  logic                       align_enable,
  input  logic                       realign,
  output logic                       aligned,
  output logic [LANES-1:0]           lanes_inframe,
  output logic                       align_taken,
  output logic                       align_lost,
  output logic [7:0]                 buffer_level,
  output logic [7:0]                 age_spread
);

  // Records must be younger than 101 words: 99 words of skew plus the margin
  // of the registered read flags
  localparam int YOUNG_WORDS = 101;

  // Entries of the output ring, derived with the read latency in the
  // specification (receive output stage)
  localparam int OUTPUT_ENTRIES = 4;

  localparam logic [9:0] LAST_WORD = 10'(FRAME_WORDS - 1);

  // ==========================================================================
  // Lane slices
  // ==========================================================================

  logic                      take;
  logic                      end_now;
  logic                      read_go;
  logic                      out_valid;

  logic [LANES-1:0] young;
  logic [LANES-1:0] hold_two;
  logic [LANES-1:0] step_error;
  logic [LANES-1:0] overrun;
  logic [6:0]       age_low [LANES];
  logic [7:0]       level [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
    deskew_slice #(
      .YOUNG_WORDS    (YOUNG_WORDS),
      .OUTPUT_ENTRIES (OUTPUT_ENTRIES)
    ) u_slice (
      .core_clk           (core_clk),
      .core_srst_n        (core_srst_n),
      .scan_en            (scan_en),
      .lane_data          (lane_rx_data[lane*WORD_BITS +: WORD_BITS]),
      .lane_valid         (lane_rx_valid[lane]),
      .lane_sof           (lane_rx_sof[lane]),
      .lane_inframe       (lane_rx_inframe[lane]),
      .aligned            (aligned),
      .take               (take),
      .clear_records      (end_now),
      .read_go            (read_go),
      .inframe            (lanes_inframe[lane]),
      .young              (young[lane]),
      .hold_two           (hold_two[lane]),
      .step_error         (step_error[lane]),
      .overrun            (overrun[lane]),
      .age_low            (age_low[lane]),
      .level              (level[lane]),
      .out_valid          (out_valid),
      .out_ready          (oduc_rx_ready),
      .out_data           (oduc_rx_data[lane*WORD_BITS +: WORD_BITS])
    );
  end

  assign buffer_level = level[0];

  // ==========================================================================
  // Alignment
  // ==========================================================================

  logic fault;

  assign fault   = (|step_error) || (|overrun) || !(&lanes_inframe);
  assign end_now = aligned && (fault || !align_enable || realign);
  assign take    = !aligned && align_enable && (&young);

  // Ending alignment also clears every record, so the next alignment starts
  // from fresh frame starts and never replays words already delivered
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      aligned     <= 1'b0;
      align_taken <= 1'b0;
      align_lost  <= 1'b0;
    end else begin
      aligned     <= take || (aligned && !end_now);
      align_taken <= take;
      align_lost  <= aligned && fault;
    end
  end

  // ==========================================================================
  // Lockstep read
  // ==========================================================================

  logic [2:0] committed;
  logic [2:0] committed_held;
  logic [2:0] committed_taken;
  logic [9:0] read_count;
  logic       read_at_sof;
  logic       issue;
  logic       issue_sof;
  logic       arrive;
  logic       arrive_sof;

  // The committed count holds every word read and not yet delivered, in
  // flight or in the ring. It learns of a delivery one cycle late, which is
  // what the fourth entry covers. Every register that oduc_rx_ready reaches
  // takes it as the last select between two values made from registers.
  assign read_go         = aligned && (&hold_two) && (committed != 3'(OUTPUT_ENTRIES));
  assign committed_held  = committed + 3'(read_go);
  assign committed_taken = committed_held - 3'(out_valid);

  // The frame count follows the registered issue, so the next read is word 0
  // when the count is at 0 with no read in flight or at the last word with one
  assign read_at_sof = issue ? (read_count == LAST_WORD) : (read_count == '0);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      committed   <= '0;
      read_count  <= '0;
      issue       <= 1'b0;
      issue_sof   <= 1'b0;
      arrive      <= 1'b0;
      arrive_sof  <= 1'b0;
    end else begin
      committed <= oduc_rx_ready ? committed_taken : committed_held;
      if (take) begin
        read_count <= '0;
      end else if (issue) begin
        read_count <= (read_count == LAST_WORD) ? '0 : read_count + 1'b1;
      end
      issue      <= read_go;
      issue_sof  <= read_go && read_at_sof;
      arrive     <= issue;
      arrive_sof <= issue_sof;
    end
  end

  // ==========================================================================
  // Output ring control
  // ==========================================================================

  logic [OUTPUT_ENTRIES-1:0] write_slot;
  logic [OUTPUT_ENTRIES-1:0] sof_read_slot;
  logic [OUTPUT_ENTRIES-1:0] entry_sof;
  logic [OUTPUT_ENTRIES-1:0] sof_read_slot_taken;
  logic [2:0]                ring_count;
  logic [2:0]                ring_held;
  logic [2:0]                ring_taken;

  assign ring_held           = ring_count + 3'(arrive);
  assign ring_taken          = ring_held - 3'(out_valid);
  assign sof_read_slot_taken = out_valid ? {sof_read_slot[OUTPUT_ENTRIES-2:0], sof_read_slot[OUTPUT_ENTRIES-1]} : sof_read_slot;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      write_slot    <= OUTPUT_ENTRIES'(1);
      sof_read_slot <= OUTPUT_ENTRIES'(1);
      entry_sof     <= '0;
      ring_count    <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (arrive) begin
        write_slot <= {write_slot[OUTPUT_ENTRIES-2:0], write_slot[OUTPUT_ENTRIES-1]};
      end
      for (int entry = 0; entry < OUTPUT_ENTRIES; entry++) begin
        if (arrive && write_slot[entry]) begin
          entry_sof[entry] <= arrive_sof;
        end
      end
      sof_read_slot <= oduc_rx_ready ? sof_read_slot_taken : sof_read_slot;
      ring_count    <= oduc_rx_ready ? ring_taken : ring_held;
      out_valid     <= oduc_rx_ready ? (ring_taken != '0) : (ring_held != '0);
    end
  end

  assign oduc_rx_valid = out_valid;
  assign oduc_rx_sof   = |(entry_sof & sof_read_slot);

  // ==========================================================================
  // Age spread at the last alignment
  // ==========================================================================

  logic [6:0] captured [LANES];
  logic [6:0] pair_max [4];
  logic [6:0] pair_min [4];
  logic [6:0] quad_max [2];
  logic [6:0] quad_min [2];
  logic [6:0] all_max;
  logic [6:0] all_min;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      captured   <= '{default: '0};
      pair_max      <= '{default: '0};
      pair_min      <= '{default: '0};
      quad_max      <= '{default: '0};
      quad_min      <= '{default: '0};
      all_max      <= '0;
      all_min      <= '0;
      age_spread <= '0;
    end else begin
      if (take) begin
        captured <= age_low;
      end
      for (int pair = 0; pair < 4; pair++) begin
        pair_max[pair] <= (captured[2*pair] > captured[2*pair+1]) ? captured[2*pair] : captured[2*pair+1];
        pair_min[pair] <= (captured[2*pair] < captured[2*pair+1]) ? captured[2*pair] : captured[2*pair+1];
      end
      for (int pair = 0; pair < 2; pair++) begin
        quad_max[pair] <= (pair_max[2*pair] > pair_max[2*pair+1]) ? pair_max[2*pair] : pair_max[2*pair+1];
        quad_min[pair] <= (pair_min[2*pair] < pair_min[2*pair+1]) ? pair_min[2*pair] : pair_min[2*pair+1];
      end
      all_max      <= (quad_max[0] > quad_max[1]) ? quad_max[0] : quad_max[1];
      all_min      <= (quad_min[0] < quad_min[1]) ? quad_min[0] : quad_min[1];
      age_spread <= {1'b0, all_max - all_min};
    end
  end

endmodule
