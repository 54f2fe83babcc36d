// ============================================================================
// xcheck_watch.sv : unknown-value watch on one clock's outputs
// ============================================================================

`timescale 1ps/1fs

module xcheck_watch #(
  parameter int    WIDTH  = 1,
  parameter string DOMAIN = "clk",
  parameter string NAMES  = "out"
) (
  input  logic             clk,
  input  logic             enable,
  input  logic [WIDTH-1:0] signals
);

  int    cycles = 0;
  int    unknown_cycles [WIDTH];
  time   first_unknown  [WIDTH];
  string names          [WIDTH];

  // Names
  initial begin
    int    index;
    string word;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      unknown_cycles[bit_index] = 0;
      first_unknown[bit_index]  = 0;
      names[bit_index]          = $sformatf("%s[%0d]", DOMAIN, bit_index);
    end
    index = 0;
    word  = "";
    for (int position = 0; position <= NAMES.len(); position++) begin
      if (position == NAMES.len() || NAMES[position] == " ") begin
        if (word.len() > 0 && index < WIDTH) begin
          names[index] = word;
          index++;
        end
        word = "";
      end else begin
        word = {word, string'(NAMES[position])};
      end
    end
    if (index != WIDTH) begin
      $fatal(1, "xcheck_watch %s: %0d names for %0d signals", DOMAIN, index, WIDTH);
    end
  end

  // Sampled at the falling edge, half a cycle clear of every update
  always @(negedge clk) begin
    if (enable) begin
      cycles++;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if ($isunknown(signals[bit_index])) begin
          if (unknown_cycles[bit_index] == 0) begin
            first_unknown[bit_index] = $time;
          end
          unknown_cycles[bit_index]++;
        end
      end
    end
  end

  // Findings, as a count of unknown outputs
  function automatic int report();
    int failures = 0;
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (unknown_cycles[bit_index] != 0) begin
        $display("XCHECK UNKNOWN %s (%s): %0d of %0d cycles, first at %0t", names[bit_index], DOMAIN,
                 unknown_cycles[bit_index], cycles, first_unknown[bit_index]);
        failures++;
      end
    end
    $display("XCHECK %s: %0d outputs, %0d cycles checked, %0d unknown", DOMAIN, WIDTH, cycles, failures);
    if (cycles == 0) begin
      $display("XCHECK %s: no cycle checked", DOMAIN);
      failures++;
    end
    return failures;
  endfunction

endmodule
