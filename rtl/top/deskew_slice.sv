// ============================================================================
// deskew_slice.sv : one lane of the deskew buffer
// ============================================================================

module deskew_slice
  import ohp_pkg::*;
#(
  parameter int YOUNG_WORDS    = 101,
  parameter int OUTPUT_ENTRIES = 4
) (
  input  logic                 core_clk,
  input  logic                 core_srst_n,
  input  logic                 scan_en,

  // lane receive words
  input  logic [WORD_BITS-1:0] lane_data,
  input  logic                 lane_valid,
  input  logic                 lane_sof,
  input  logic                 lane_inframe,

  // alignment control
  input  logic                 aligned,
  input  logic                 take,
  input  logic                 clear_records,
  input  logic                 read_go,

  // slice state
  output logic                 inframe,
  output logic                 young,
  output logic                 hold_two,
  output logic                 step_error,
  output logic                 overrun,
  output logic [6:0]           age_low,
  output logic [7:0]           level,

  // output ring
  input  logic                      out_valid,
  input  logic                      out_ready,
  output logic [WORD_BITS-1:0]      out_data
);

  localparam logic [9:0] AGE_LIMIT = 10'(YOUNG_WORDS);
  localparam logic [9:0] AGE_FRAME = 10'(FRAME_WORDS - 1);
  localparam logic [9:0] AGE_MAX   = 10'h3FF;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic [WORD_BITS-1:0] in_data;
  logic                 in_valid;
  logic                 in_sof;

  always_ff @(posedge core_clk) begin
    in_data <= lane_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
      inframe  <= 1'b0;
    end else begin
      in_valid <= lane_valid;
      in_sof   <= lane_sof;
      inframe  <= lane_inframe;
    end
  end

  // ==========================================================================
  // Write pointer and frame-start record
  // ==========================================================================

  logic [6:0] write_pointer;
  logic       record_valid;
  logic [6:0] record_address;
  logic [9:0] age;
  logic       frame_end;

  logic       record_valid_next;
  logic [9:0] age_next;
  logic       sof_write;

  assign sof_write = in_valid && in_sof;

  always_comb begin
    age_next = age;
    if (sof_write) begin
      age_next = '0;
    end else if (in_valid && age != AGE_MAX) begin
      age_next = age + 1'b1;
    end
  end

  always_comb begin
    record_valid_next = record_valid;
    if (!inframe || clear_records) begin
      record_valid_next = 1'b0;
    end else if (sof_write) begin
      record_valid_next = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      write_pointer  <= '0;
      record_valid   <= 1'b0;
      record_address <= '0;
      age            <= AGE_MAX;
      young          <= 1'b0;
      frame_end      <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(in_valid);
      record_valid  <= record_valid_next;
      age           <= age_next;
      young         <= record_valid_next && (age_next < AGE_LIMIT);
      frame_end     <= (age_next == AGE_FRAME);
      if (sof_write) begin
        record_address <= write_pointer;
      end
    end
  end

  assign age_low = age[6:0];

  // ==========================================================================
  // Read pointer and level
  // ==========================================================================

  logic [6:0] read_pointer;
  logic       read_enable;
  logic [7:0] level_next;

  always_comb begin
    if (take) begin
      level_next = {1'b0, age[6:0]} + 8'd1 + 8'(in_valid);
    end else if (!aligned) begin
      level_next = '0;
    end else begin
      level_next = level + 8'(in_valid) - 8'(read_enable);
    end
  end

  // Each slice keeps a copy of the lockstep read enable, so the decision from
  // eight flags fans out to eight flops and each copy drives one macro pair
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      read_pointer <= '0;
      read_enable  <= 1'b0;
      level        <= '0;
      hold_two     <= 1'b0;
      step_error   <= 1'b0;
      overrun      <= 1'b0;
    end else begin
      read_pointer <= take ? record_address : read_pointer + 7'(read_enable);
      read_enable  <= read_go;
      level        <= level_next;
      hold_two     <= (level_next >= 8'd2);
      step_error   <= aligned && in_valid && (in_sof != frame_end);
      overrun      <= aligned && in_valid && (level == 8'd128);
    end
  end

  // ==========================================================================
  // Macro pair
  // ==========================================================================

  logic [WORD_BITS-1:0] read_data;
  logic                 write_enable;

  // A write that would overrun the ring is dropped, so a macro never reads
  // and writes one address in the same cycle; the overrun ends alignment
  assign write_enable = in_valid && !(aligned && level[7]);

  ohp_deskew_ram u_ram_low (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (in_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data[63:0])
  );

  ohp_deskew_ram u_ram_high (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer),
    .write_data    (in_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_pointer),
    .read_data     (read_data[127:64])
  );

  // ==========================================================================
  // Output ring
  // ==========================================================================

  // Each slice keeps its own write slot, and each entry's clock enable comes
  // straight from a register, because the gates are clocked well ahead of the
  // registers and a shared enable across the corner did not close.
  // oduc_rx_ready only moves this lane's copy of the read slot, which selects
  // the port word. It arrives late in the cycle, so it is the last select in
  // front of the register.
  logic                      arrive;
  logic [OUTPUT_ENTRIES-1:0] write_slot;
  logic [OUTPUT_ENTRIES-1:0] write_slot_next;
  logic [OUTPUT_ENTRIES-1:0] entry_write;
  logic [OUTPUT_ENTRIES-1:0] read_slot;
  logic [OUTPUT_ENTRIES-1:0] read_slot_taken;
  logic [WORD_BITS-1:0]      entry_data [OUTPUT_ENTRIES];

  assign read_slot_taken = out_valid ? {read_slot[OUTPUT_ENTRIES-2:0], read_slot[OUTPUT_ENTRIES-1]} : read_slot;
  assign write_slot_next = arrive ? {write_slot[OUTPUT_ENTRIES-2:0], write_slot[OUTPUT_ENTRIES-1]} : write_slot;

  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      arrive      <= 1'b0;
      write_slot  <= OUTPUT_ENTRIES'(1);
      entry_write <= '0;
      read_slot   <= OUTPUT_ENTRIES'(1);
    end else begin
      arrive      <= read_enable;
      write_slot  <= write_slot_next;
      entry_write <= read_enable ? write_slot_next : '0;
      read_slot   <= out_ready ? read_slot_taken : read_slot;
    end
  end

  for (genvar entry = 0; entry < OUTPUT_ENTRIES; entry++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry_word;

    ohp_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= read_data;
    end

    assign entry_data[entry] = entry_word;
  end

  always_comb begin
    out_data = '0;
    for (int entry = 0; entry < OUTPUT_ENTRIES; entry++) begin
      out_data = out_data | (entry_data[entry] & {WORD_BITS{read_slot[entry]}});
    end
  end

endmodule
