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

  // Reads in flight plus words held in the output register and its skid
  localparam logic [1:0] OUTPUT_SLOTS = 2'd3;

  localparam logic [9:0] LAST_WORD = 10'(FRAME_WORDS - 1);

  // ==========================================================================
  // Lane slices
  // ==========================================================================

  logic             take;
  logic             end_now;
  logic             read_go;
  logic             out_enable;
  logic             out_select_skid;
  logic             skid0_enable;
  logic             skid0_select_skid1;
  logic             skid1_enable;

  logic [LANES-1:0] young;
  logic [LANES-1:0] hold_two;
  logic [LANES-1:0] step_error;
  logic [LANES-1:0] overrun;
  logic [6:0]       age_low [LANES];
  logic [7:0]       level [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_slice
    deskew_slice #(
      .YOUNG_WORDS (YOUNG_WORDS)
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
      .out_enable         (out_enable),
      .out_select_skid    (out_select_skid),
      .skid0_enable       (skid0_enable),
      .skid0_select_skid1 (skid0_select_skid1),
      .skid1_enable       (skid1_enable),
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

  logic [1:0] committed;
  logic       pop;
  logic       out_valid;
  logic       out_sof;
  logic [9:0] read_count;
  logic       read_at_sof;
  logic       issue;
  logic       issue_sof;
  logic       arrive;
  logic       arrive_sof;

  // The frame count follows the registered issue, away from the ready port,
  // so the next read is word 0 when the count is at 0 with no read in flight
  // or at the last word with one
  assign read_at_sof = issue ? (read_count == LAST_WORD) : (read_count == '0);
  assign pop         = out_valid && oduc_rx_ready;
  assign read_go     = aligned && (&hold_two) && ((committed != OUTPUT_SLOTS) || pop);

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      committed   <= '0;
      read_count  <= '0;
      issue       <= 1'b0;
      issue_sof   <= 1'b0;
      arrive      <= 1'b0;
      arrive_sof  <= 1'b0;
    end else begin
      committed <= committed + 2'(read_go) - 2'(pop);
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
  // Output register and skid control
  // ==========================================================================

  logic [1:0] skid_count;
  logic       skid0_sof;
  logic       skid1_sof;
  logic       load_out;
  logic       skid_held;

  assign load_out           = !out_valid || oduc_rx_ready;
  assign skid_held          = (skid_count != 2'd0);
  assign out_select_skid    = skid_held;
  assign skid0_select_skid1 = (skid_count == 2'd2);
  assign out_enable         = load_out && (skid_held || arrive);

  always_comb begin
    skid0_enable = 1'b0;
    skid1_enable = 1'b0;
    case (skid_count)
      2'd0: skid0_enable = !load_out && arrive;
      2'd1: begin
        skid0_enable = load_out && arrive;
        skid1_enable = !load_out && arrive;
      end
      default: begin
        skid0_enable = load_out;
        skid1_enable = load_out && arrive;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      out_valid  <= 1'b0;
      out_sof    <= 1'b0;
      skid_count <= '0;
      skid0_sof  <= 1'b0;
      skid1_sof  <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= skid_held || arrive;
        out_sof   <= skid_held ? skid0_sof : arrive_sof;
      end
      if (skid1_enable) begin
        skid1_sof <= arrive_sof;
      end
      if (skid0_enable) begin
        skid0_sof <= skid0_select_skid1 ? skid1_sof : arrive_sof;
      end
      if (load_out) begin
        skid_count <= skid_held ? skid_count - 2'd1 + 2'(arrive) : 2'd0;
      end else begin
        skid_count <= skid_count + 2'(arrive);
      end
    end
  end

  assign oduc_rx_valid = out_valid;
  assign oduc_rx_sof   = out_sof;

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
