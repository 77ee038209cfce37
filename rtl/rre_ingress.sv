// Completion ingress: skid buffer, discard rules, SEC-DED encoding and the staging write.
module rre_ingress (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         cpl_tvalid,
  output logic         cpl_tready,
  input  logic [511:0] cpl_tdata,
  input  logic [7:0]   cpl_tuser,          // {poison, tag}

  input  logic         quiet,

  // tag state
  output logic [6:0]   lookup_tag,
  input  logic         lookup_live,
  input  logic [3:0]   lookup_landed,
  input  logic [3:0]   lookup_expected,
  output logic         land_valid,
  output logic [6:0]   land_tag,
  output logic [3:0]   land_count,         // lines of the tag after this one
  output logic         land_done,          // the tag has all its lines
  output logic         land_poison,

  // staging write port
  output logic         wr_valid,
  output logic [9:0]   wr_line,            // {tag, beat}
  output logic [511:0] wr_data,
  output logic [63:0]  wr_check,
  input  logic         wr_ready,

  // error injection
  input  logic         inject_single,
  input  logic         inject_double,
  input  logic [2:0]   inject_word,
  output logic         inject_done,

  output logic         count_cpl_landed,
  output logic         count_cpl_discarded
);

  localparam int SKID = 2;

  logic         in_valid;
  logic [511:0] in_data;
  logic [7:0]   in_user;
  logic         in_presented;
  logic         accept;

  logic [511:0] skid_data [SKID];
  logic [7:0]   skid_user [SKID];
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_write;
  logic         skid_read;

  logic         source_valid;
  logic [511:0] source_data;
  logic [7:0]   source_user;
  logic [6:0]   source_tag;         // tag of source_user, one flop
  logic         head_written;
  logic         skid_read_next;
  logic [6:0]   source_tag_next;
  logic         advance;
  logic         push;
  logic         pop;

  logic         look_valid;
  logic         look_clk;
  logic [511:0] look_data;
  logic [7:0]   look_user;
  logic         look_live;
  logic [3:0]   look_landed;
  logic [3:0]   look_expected;
  logic         look_landing;       // a line of the tag landed at the edge of the lookup
  logic         move;

  logic         bypass;
  logic [4:0]   beat;
  logic         discard;
  logic         keep;
  logic         do_write;

  logic         inject_taken;
  logic         inject_armed;
  logic [511:0] inject_mask;
  logic [63:0]  check;
  logic         write_clk;
  logic         write_open;
  logic         write_poison;
  logic [3:0]   write_count;
  logic         write_done;

  // PORT INPUTS
  always_ff @(posedge clk) begin
    in_valid <= cpl_tvalid;
    in_data  <= cpl_tdata;
    in_user  <= cpl_tuser;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_presented <= 1'b0;
    end else begin
      in_presented <= cpl_tready;
    end
  end

  assign accept = in_valid & in_presented;

  // SKID BUFFER
  // A line goes straight on to the lookup stage while the buffer is empty.
  assign source_valid = (skid_count != 2'd0) | accept;
  assign source_data  = (skid_count != 2'd0) ? skid_data[skid_read] : in_data;
  assign source_user  = (skid_count != 2'd0) ? skid_user[skid_read] : in_user;

  assign do_write = wr_valid & wr_ready;
  assign move     = look_valid & (~wr_valid | do_write);
  assign advance  = source_valid & (~look_valid | move);
  assign pop      = advance & (skid_count != 2'd0);
  assign push     = accept & ~(advance & (skid_count == 2'd0));

  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push) begin
        skid_write <= ~skid_write;
      end
      if (pop) begin
        skid_read <= ~skid_read;
      end
    end
  end

  // Every accepted line is copied into the next entry, which only counts when pushed.
  for (genvar i = 0; i < SKID; i++) begin : g_skid
    logic         entry_open;
    logic         entry_clk;
    logic [511:0] data;
    logic [7:0]   user;

    assign entry_open = accept & (skid_write == 1'(i));

    rre_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (entry_open),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      user <= in_user;
    end

    assign skid_data[i] = data;
    assign skid_user[i] = user;
  end

  // The tag of the next source is kept in a flop, so the count lookup does not wait for the source mux.
  // The head entry may be the one written at this edge, and with an empty buffer the next source is
  // the line on the port now.
  assign skid_read_next  = skid_read ^ pop;
  assign head_written    = accept & (skid_write == skid_read_next);
  assign source_tag_next = (skid_count_next == 2'd0) ? cpl_tuser[6:0]
                         : head_written              ? in_user[6:0]
                         :                             skid_user[skid_read_next][6:0];

  always_ff @(posedge clk) begin
    source_tag <= source_tag_next;
  end

  // cpl_tready leaves a flop, so it counts the line that may arrive at this edge as taken.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_tready <= 1'b0;
    end else begin
      cpl_tready <= ({1'b0, skid_count_next} + {2'd0, cpl_tready}) <= 3'd1;
    end
  end

  // LOOKUP STAGE
  // The counts are read a cycle ahead of the decision. A line of the same tag that lands at the edge of the
  // lookup is not in them yet, and only the write stage lands lines, so that is the one flag to keep.
  assign lookup_tag = source_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      look_valid <= 1'b0;
    end else if (advance) begin
      look_valid <= 1'b1;
    end else if (move) begin
      look_valid <= 1'b0;
    end
  end

  rre_clock_gate u_look_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_data     <= source_data;
    look_user     <= source_user;
    look_live     <= lookup_live;
    look_landed   <= lookup_landed;
    look_expected <= lookup_expected;
    look_landing  <= do_write & (wr_line[9:3] == source_tag);
  end

  // INDEX STAGE
  // The write register may hold the line indexed in the cycle before, which lands at this edge.
  assign bypass  = wr_valid & (wr_line[9:3] == look_user[6:0]);
  assign beat    = {1'b0, look_landed} + {4'd0, look_landing} + {4'd0, bypass};
  assign discard = quiet | ~look_live | (beat >= {1'b0, look_expected});
  assign keep    = move & ~discard;

  // ERROR INJECTION
  assign inject_armed = (inject_single | inject_double) & ~inject_taken;

  always_comb begin
    inject_mask = '0;
    inject_mask[64*inject_word]     = inject_armed;
    inject_mask[64*inject_word + 1] = inject_armed & inject_double;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_taken <= 1'b0;
      inject_done  <= 1'b0;
    end else begin
      inject_done <= keep & inject_armed;
      if (keep & inject_armed) begin
        inject_taken <= 1'b1;
      end else if (~inject_single & ~inject_double) begin
        inject_taken <= 1'b0;
      end
    end
  end

  // WRITE STAGE
  rre_ecc_encode u_encode (
    .data (look_data),
    .check(check)
  );

  assign write_open = keep;

  rre_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_open),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data      <= look_data ^ inject_mask;
    wr_check     <= check;
    wr_line      <= {look_user[6:0], beat[2:0]};
    write_poison <= look_user[7];
    write_count  <= beat[3:0] + 4'd1;
    write_done   <= (beat[3:0] + 4'd1) == look_expected;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
    end else if (keep) begin
      wr_valid <= 1'b1;
    end else if (do_write) begin
      wr_valid <= 1'b0;
    end
  end

  // LANDING
  assign land_valid  = do_write;
  assign land_tag    = wr_line[9:3];
  assign land_count  = write_count;
  assign land_done   = write_done;
  assign land_poison = write_poison;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_cpl_landed    <= 1'b0;
      count_cpl_discarded <= 1'b0;
    end else begin
      count_cpl_landed    <= do_write;
      count_cpl_discarded <= move & discard;
    end
  end

`ifndef SYNTHESIS
  // SOURCE TAG
  assert property (@(posedge clk) disable iff (!reset_n) source_valid |-> source_tag == source_user[6:0])
    else $error("source tag flop %0d differs from the source line's tag %0d", source_tag, source_user[6:0]);
`endif

endmodule
