// Two-stage byte rotator and the merge of the held and newest lines into one beat.
module rre_rotate (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         coarse_load,
  input  logic [511:0] line,
  input  logic [5:0]   amount,        // beat byte j takes line byte j + amount
  input  logic         fine_load,
  input  logic         held_load,
  output logic [511:0] beat
);

  logic [63:0][7:0] line_bytes;
  logic [63:0][7:0] coarse_next;
  logic [63:0][7:0] coarse;           // stage 4
  logic [5:0]       coarse_amount;    // amount of the line in stage 4
  logic [63:0][7:0] fine_next;
  logic [63:0]      held_lanes_next;
  logic [63:0][7:0] newest;           // stage 5
  logic [63:0]      held_lanes;       // lane j from the held line
  logic [63:0][7:0] held;
  logic [63:0][7:0] beat_bytes;

  logic             coarse_clk;
  logic             fine_clk;
  logic             held_clk;

  // STAGE 4, ROTATE BY WHOLE WORDS
  assign line_bytes = line;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      coarse_next[j] = line_bytes[(j + 8 * int'(amount[5:3])) % 64];
    end
  end

  rre_clock_gate u_coarse_gate (
    .clk      (clk),
    .enable   (coarse_load),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse        <= coarse_next;
    coarse_amount <= amount;
  end

  // STAGE 5, ROTATE BY BYTES
  always_comb begin
    for (int j = 0; j < 64; j++) begin
      fine_next[j]       = coarse[(j + int'(coarse_amount[2:0])) % 64];
      held_lanes_next[j] = j + int'(coarse_amount) < 64;
    end
  end

  rre_clock_gate u_fine_gate (
    .clk      (clk),
    .enable   (fine_load),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    newest     <= fine_next;
    held_lanes <= held_lanes_next;
  end

  // HELD LINE AND MERGE
  rre_clock_gate u_held_gate (
    .clk      (clk),
    .enable   (held_load),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= newest;
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      beat_bytes[j] = held_lanes[j] ? held[j] : newest[j];
    end
  end

  assign beat = beat_bytes;

endmodule
