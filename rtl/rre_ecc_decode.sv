// Hsiao SEC-DED (72,64) correction of each 64-bit word of a staging line.
module rre_ecc_decode (
  input  logic [511:0] data,
  input  logic [63:0]  check,
  output logic [511:0] corrected,
  output logic [7:0]   single,           // word w had one bit in error, now corrected
  output logic [7:0]   uncorrectable     // word w has two or more bits in error
);

  // Same masks as rre_ecc_encode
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

  logic [63:0] expected;
  logic [63:0] syndrome;

  rre_ecc_encode u_encode (
    .data (data),
    .check(expected)
  );

  assign syndrome = expected ^ check;

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic [7:0]  word_syndrome;
    logic [63:0] flip;
    logic        data_error;
    logic        check_error;

    assign word_syndrome = syndrome[8*w +: 8];

    for (genvar i = 0; i < 64; i++) begin : g_bit
      localparam logic [7:0] COLUMN = {ROW_MASK[64*7+i], ROW_MASK[64*6+i], ROW_MASK[64*5+i], ROW_MASK[64*4+i],
                                       ROW_MASK[64*3+i], ROW_MASK[64*2+i], ROW_MASK[64*1+i], ROW_MASK[64*0+i]};
      assign flip[i] = word_syndrome == COLUMN;
    end

    assign corrected[64*w +: 64] = data[64*w +: 64] ^ flip;

    // A single check-bit error leaves the data intact
    assign data_error  = |flip;
    assign check_error = word_syndrome != 8'h00 && (word_syndrome & (word_syndrome - 8'h01)) == 8'h00;

    assign single[w]        = data_error || check_error;
    assign uncorrectable[w] = word_syndrome != 8'h00 && !single[w];
  end

endmodule
