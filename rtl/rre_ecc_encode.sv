// Hsiao SEC-DED (72,64) check bits for each 64-bit word of a staging line.
module rre_ecc_encode (
  input  logic [511:0] data,
  output logic [63:0]  check
);

  // Every data column has weight 3 or 5 and every row holds 26 data bits.
  // rre_ecc_decode carries the same masks.
  localparam logic [511:0] ROW_MASK = {
    64'hF8ED348D221A4420,  // row 7
    64'h7CDAAA4A91152210,  // row 6
    64'h3EB65926488C9108,  // row 5
    64'h1F71C711C4438884,  // row 4
    64'h8F0FC0F03C207842,  // row 3
    64'hC7003FF003E007C1,  // row 2
    64'hE300000FFFE0003F,  // row 1
    64'hF1000000001FFFFF   // row 0
  };

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      for (int r = 0; r < 8; r++) begin
        check[8*w+r] = ^(data[64*w +: 64] & ROW_MASK[64*r +: 64]);
      end
    end
  end

endmodule
