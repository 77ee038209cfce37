// Staging store of 1,024 ECC-protected lines in four row groups, one read and one write a cycle.
module rre_staging (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         wr_valid,
  input  logic [9:0]   wr_line,     // {tag, beat}
  input  logic [511:0] wr_data,
  input  logic [63:0]  wr_check,
  output logic         wr_ready,

  input  logic         rd_advance,
  input  logic         rd_valid,
  input  logic [9:0]   rd_line,     // {tag, beat}
  output logic [511:0] rd_data,
  output logic [63:0]  rd_check
);

  logic         issued_valid;       // read whose data the macros present
  logic [9:0]   issued_line;
  logic         read_valid;
  logic [9:0]   read_line;
  logic [511:0] group_data [4];
  logic [63:0]  group_check [4];

  logic         pair_valid;
  logic         pair_high;          // stage 1 holds row group 2 or 3
  logic [511:0] low_pair_data;      // channel 1
  logic [511:0] high_pair_data;     // channel 2
  logic [63:0]  pair_check;         // channel 3

  logic         low_pair_enable;
  logic         high_pair_enable;
  logic         pair_check_enable;
  logic         final_enable;
  logic         low_pair_clk;
  logic         high_pair_clk;
  logic         pair_check_clk;
  logic         final_clk;

  // READ REQUEST
  // A stalled front re-reads the line whose data sits on the macro outputs,
  // because the macros do not hold read data across a cycle without enable.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_valid <= 1'b0;
    end else if (rd_advance) begin
      issued_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_advance) begin
      issued_line <= rd_line;
    end
  end

  assign read_valid = rd_advance ? rd_valid : issued_valid;
  assign read_line  = rd_advance ? rd_line : issued_line;

  assign wr_ready = !(read_valid && read_line[1:0] == wr_line[1:0]);

  // ROW GROUPS
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic       read_here;
    logic       write_here;
    logic       enable;
    logic [7:0] address;

    assign read_here  = read_valid && read_line[1:0] == 2'(g);
    assign write_here = wr_valid && wr_ready && wr_line[1:0] == 2'(g);
    assign enable     = read_here || write_here;
    assign address    = read_here ? read_line[9:2] : wr_line[9:2];

    rre_sram_256x256 u_data_lo (
      .clk       (clk),
      .enable    (enable),
      .write     (write_here),
      .address   (address),
      .write_data(wr_data[255:0]),
      .read_data (group_data[g][255:0])
    );

    rre_sram_256x256 u_data_hi (
      .clk       (clk),
      .enable    (enable),
      .write     (write_here),
      .address   (address),
      .write_data(wr_data[511:256]),
      .read_data (group_data[g][511:256])
    );

    rre_sram_256x64 u_check (
      .clk       (clk),
      .enable    (enable),
      .write     (write_here),
      .address   (address),
      .write_data(wr_check),
      .read_data (group_check[g])
    );
  end

  // STAGE 1, FIRST ROW-GROUP MUX IN THE CHANNELS
  assign low_pair_enable   = rd_advance && issued_valid && !issued_line[1];
  assign high_pair_enable  = rd_advance && issued_valid && issued_line[1];
  assign pair_check_enable = rd_advance && issued_valid;

  rre_clock_gate u_low_pair_gate (
    .clk      (clk),
    .enable   (low_pair_enable),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(low_pair_clk)
  );

  rre_clock_gate u_high_pair_gate (
    .clk      (clk),
    .enable   (high_pair_enable),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(high_pair_clk)
  );

  rre_clock_gate u_pair_check_gate (
    .clk      (clk),
    .enable   (pair_check_enable),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(pair_check_clk)
  );

  always_ff @(posedge low_pair_clk) begin
    low_pair_data <= issued_line[0] ? group_data[1] : group_data[0];
  end

  always_ff @(posedge high_pair_clk) begin
    high_pair_data <= issued_line[0] ? group_data[3] : group_data[2];
  end

  always_ff @(posedge pair_check_clk) begin
    pair_check <= group_check[issued_line[1:0]];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
    end else if (rd_advance) begin
      pair_valid <= issued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_check_enable) begin
      pair_high <= issued_line[1];
    end
  end

  // STAGE 2, TRANSIT AND FINAL MUX
  assign final_enable = rd_advance && pair_valid;

  rre_clock_gate u_final_gate (
    .clk      (clk),
    .enable   (final_enable),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    rd_data  <= pair_high ? high_pair_data : low_pair_data;
    rd_check <= pair_check;
  end

endmodule
