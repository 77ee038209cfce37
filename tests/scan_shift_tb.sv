// Shifts a random pattern through every scan chain of the stitched netlist and checks each scan output.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;            // checked bits beyond each chain's length
  localparam int CYCLES = 4096;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  rre dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .desc_valid  (1'b0),
    .desc_data   (128'd0),
    .hrd_ready   (1'b0),
    .cpl_tvalid  (1'b0),
    .cpl_tdata   (512'd0),
    .cpl_tuser   (8'd0),
    .cpl_tlast   (1'b0),
    .rsp_tready  (1'b0),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int length [CHAINS];
  int longest;
  int errors [CHAINS];
  int checked [CHAINS];
  bit pattern [CHAINS][CYCLES];
  bit expected;
  int seed;
  int value;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_shift: no length given for chain %0d", chain);
        $display("FAIL");
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
      checked[chain] = 0;
    end

    if (longest + EXTRA > CYCLES) begin
      $display("scan_shift: chains of %0d flops are longer than the bench", longest);
      $display("FAIL");
      $finish;
    end
    seed = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < longest + EXTRA; cycle++)
        pattern[chain][cycle] = $random(seed) & 1;

    // SHIFT
    // After edge t the last flop holds bit t-L+1, inverted once by each of the L-1 flops before it, and its QN
    // inverts once more.
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #5;
      clk = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk = 1'b0;
      reg_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < length[chain] - 1 || cycle >= length[chain] - 1 + EXTRA) continue;
        expected = pattern[chain][cycle - length[chain] + 1] ^ (length[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3)
            $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          errors[chain]++;
        end
      end
    end

    // VERDICT
    seed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] || checked[chain] != EXTRA) seed++;
    end
    if (seed) $display("FAIL");
    else $display("PASS");
    $finish;
  end

endmodule
