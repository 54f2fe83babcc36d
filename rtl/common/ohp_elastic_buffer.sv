// ============================================================================
// ohp_elastic_buffer.sv : dual-clock flip-flop FIFO with Gray pointers
// ============================================================================

module ohp_elastic_buffer #(
  parameter int WIDTH      = 130,
  parameter int DEPTH      = 8,
  parameter int LEVEL_BITS = 5,
  parameter bit READ_VIEW_REGISTERED = 1'b1
) (
  input  logic                  write_clk,
  input  logic                  write_srst_n,
  input  logic                  read_clk,
  input  logic                  read_srst_n,
  input  logic                  scan_en,
  input  logic                  write_valid,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_loss,
  output logic [LEVEL_BITS-1:0] write_level,
  input  logic                  read_enable,
  output logic                  read_ready,
  output logic                  read_write_active,
  output logic [WIDTH-1:0]      read_data,
  output logic [LEVEL_BITS-1:0] read_level,
  output logic                  read_overflow
);

  // ==========================================================================
  // Pointer code
  // ==========================================================================

  localparam int PTR_BITS    = $clog2(2 * DEPTH);
  localparam int INDEX_BITS  = $clog2(DEPTH);
  localparam int CODE_SPAN   = 1 << PTR_BITS;

  // Pointers take the middle 2*DEPTH codes of the reflected Gray code, so the
  // wrap from the last count back to 0 also changes a single bit
  localparam int CODE_OFFSET = (CODE_SPAN - 2 * DEPTH) / 2;

  localparam logic [PTR_BITS-1:0]   LAST_COUNT = PTR_BITS'(2 * DEPTH - 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] count);
    logic [PTR_BITS-1:0] code;
    code = count + PTR_BITS'(CODE_OFFSET);
    return code ^ (code >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] code;
    code[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ gray[i];
    end
    return code - PTR_BITS'(CODE_OFFSET);
  endfunction

  function automatic logic [PTR_BITS-1:0] next_count(input logic [PTR_BITS-1:0] count);
    return (count == LAST_COUNT) ? '0 : count + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    return (index == LAST_INDEX) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] index_of(input logic [PTR_BITS-1:0] count);
    return (count >= PTR_BITS'(DEPTH)) ? INDEX_BITS'(count - PTR_BITS'(DEPTH)) : INDEX_BITS'(count);
  endfunction

  // Words between two counts, modulo 2*DEPTH
  function automatic logic [PTR_BITS-1:0] distance(input logic [PTR_BITS-1:0] ahead,
                                                   input logic [PTR_BITS-1:0] behind);
    logic [PTR_BITS:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[PTR_BITS]) begin
      difference = difference + (PTR_BITS + 1)'(2 * DEPTH);
    end
    return difference[PTR_BITS-1:0];
  endfunction

  localparam logic [PTR_BITS-1:0] ZERO_GRAY = to_gray('0);

  // ==========================================================================
  // Reset handshake
  // ==========================================================================

  // A side that leaves reset keeps its release flag low until it has seen the
  // other side go inactive. A reset shorter than the synchronizer delay would
  // otherwise leave the other side running on a stale pointer. Each Gray bank
  // is cleared by its own copy of the active flag, which keeps the clear
  // short next to the 150 ps spread of the pointer bits.
  // The read side becomes active only once it has seen the write side active,
  // and goes inactive as soon as it sees it inactive. The write side's active
  // flag falls at or before every pointer move that is not a Gray step, and
  // rises while its pointer is still zero, so the read side never takes a
  // pointer from before a reset, whatever the clock ratio or a stopped clock.

  logic write_release;
  logic write_active;
  logic write_bank_active;
  logic read_release;
  logic read_active;
  logic read_bank_active;
  logic read_release_seen;
  logic read_active_seen;
  logic write_active_seen;

  ohp_sync #(.RESET_VALUE(1'b0)) u_read_release_sync (
    .clk      (write_clk),
    .srst_n   (write_srst_n),
    .async_in (read_release),
    .sync_out (read_release_seen)
  );

  ohp_sync #(.RESET_VALUE(1'b1)) u_read_active_sync (
    .clk      (write_clk),
    .srst_n   (write_srst_n),
    .async_in (read_active),
    .sync_out (read_active_seen)
  );

  ohp_sync #(.RESET_VALUE(1'b1)) u_write_active_sync (
    .clk      (read_clk),
    .srst_n   (read_srst_n),
    .async_in (write_active),
    .sync_out (write_active_seen)
  );

  always_ff @(posedge write_clk) begin
    if (!write_srst_n) begin
      write_release     <= 1'b0;
      write_active      <= 1'b0;
      write_bank_active <= 1'b0;
    end else begin
      if (!read_active_seen) begin
        write_release <= 1'b1;
      end
      write_active      <= write_release & read_release_seen;
      write_bank_active <= write_release & read_release_seen;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_srst_n) begin
      read_release     <= 1'b0;
      read_active      <= 1'b0;
      read_bank_active <= 1'b0;
    end else begin
      if (!write_active_seen) begin
        read_release <= 1'b1;
      end
      read_active      <= read_release & write_active_seen;
      read_bank_active <= read_release & write_active_seen;
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [PTR_BITS-1:0]   write_count;
  logic [DEPTH-1:0]      write_slot;
  logic [PTR_BITS-1:0]   write_gray;
  logic [PTR_BITS-1:0]   read_gray;
  logic [PTR_BITS-1:0]   read_gray_seen;
  logic [PTR_BITS-1:0]   read_count_seen;
  logic                  write_accept;

  assign write_accept = write_valid & write_active;

  always_ff @(posedge write_clk) begin
    if (!write_srst_n || !write_active) begin
      write_count <= '0;
      write_slot  <= DEPTH'(1);
      write_gray  <= ZERO_GRAY;
    end else if (write_accept) begin
      write_count <= next_count(write_count);
      write_slot  <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      write_gray  <= to_gray(next_count(write_count));
    end
  end

  // read pointer view
  ohp_gray_sync #(
    .WIDTH       (PTR_BITS),
    .RESET_VALUE (ZERO_GRAY)
  ) u_read_gray_sync (
    .clk      (write_clk),
    .srst_n   (write_bank_active),
    .gray_in  (read_gray),
    .gray_out (read_gray_seen)
  );

  always_ff @(posedge write_clk) begin
    if (!write_active) begin
      read_count_seen <= '0;
    end else begin
      read_count_seen <= from_gray(read_gray_seen);
    end
  end

  // A read-side reset clears the read pointer and the release flag in the
  // same cycle. The pointer jump is not a single Gray step and can reach the
  // view up to one cycle before the flag is seen, while write_count still
  // runs, so the level reads 0 from the cycle the flag is seen low. This holds
  // while the flag meets the same 600 ps crossing bound as the pointer bits.
  assign write_level = read_release_seen ? LEVEL_BITS'(distance(write_count, read_count_seen)) : '0;

  always_ff @(posedge write_clk) begin
    if (!write_srst_n) begin
      write_loss <= 1'b0;
    end else begin
      write_loss <= write_valid & !write_active;
    end
  end

  // ==========================================================================
  // Storage
  // ==========================================================================

  // The entry to write is kept one-hot, so each gate enable is a single AND
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    assign entry_write = write_accept & write_slot[entry];

    ohp_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [PTR_BITS-1:0]   read_count;
  logic [INDEX_BITS-1:0] read_index;
  logic [PTR_BITS-1:0]   write_gray_seen;
  logic [PTR_BITS-1:0]   write_count_seen;
  logic [PTR_BITS-1:0]   occupancy;
  logic                  overflow;

  // write pointer view
  ohp_gray_sync #(
    .WIDTH       (PTR_BITS),
    .RESET_VALUE (ZERO_GRAY)
  ) u_write_gray_sync (
    .clk      (read_clk),
    .srst_n   (read_bank_active),
    .gray_in  (write_gray),
    .gray_out (write_gray_seen)
  );

  // The transmit buffer decodes the synchronizer output directly, because its
  // read start count leaves no room for a third read edge at depth 6
  if (READ_VIEW_REGISTERED) begin : g_view_registered
    always_ff @(posedge read_clk) begin
      if (!read_active) begin
        write_count_seen <= '0;
      end else begin
        write_count_seen <= from_gray(write_gray_seen);
      end
    end
  end else begin : g_view_direct
    assign write_count_seen = read_active ? from_gray(write_gray_seen) : '0;
  end

  // Overflow is flagged one cycle after the occupancy shows it, and ready is
  // held low from then until the pointer has jumped. This keeps the occupancy
  // adder out of the ready path.
  // The same holds for a write side that goes inactive: the view counts as
  // empty from the cycle its active flag is seen low, so no word, level or
  // overflow comes from a pointer caught mid-jump
  assign occupancy  = write_active_seen ? distance(write_count_seen, read_count) : '0;
  assign read_ready = read_active & write_active_seen & (write_count_seen != read_count) & !overflow;
  assign read_level = LEVEL_BITS'(occupancy);
  assign read_write_active = write_active_seen;
  assign read_data  = storage[read_index];

  always_ff @(posedge read_clk) begin
    if (!read_srst_n || !read_active) begin
      overflow <= 1'b0;
    end else begin
      overflow <= !overflow & (occupancy > PTR_BITS'(DEPTH));
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_srst_n || !read_active) begin
      read_count <= '0;
      read_index <= '0;
      read_gray  <= ZERO_GRAY;
    end else if (overflow) begin
      read_count <= write_count_seen;
      read_index <= index_of(write_count_seen);
      read_gray  <= to_gray(write_count_seen);
    end else if (read_enable && read_ready) begin
      read_count <= next_count(read_count);
      read_index <= next_index(read_index);
      read_gray  <= to_gray(next_count(read_count));
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_srst_n) begin
      read_overflow <= 1'b0;
    end else begin
      read_overflow <= overflow;
    end
  end

endmodule
