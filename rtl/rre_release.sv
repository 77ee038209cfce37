// Release of landed packets in issue order, from staging reads to the rsp_ port.
module rre_release #(
  parameter int TAGS = 128
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         head_ready,
  input  logic [6:0]   head_tag,
  input  logic [3:0]   head_tags,
  input  logic         head_poison,
  output logic         head_free,

  output logic         tt_read_enable,
  output logic [6:0]   tt_read_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  tt_read_data,      // tag flags and spare bits unused
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         rd_advance,
  output logic         rd_valid,
  output logic [9:0]   rd_line,
  input  logic [511:0] rd_data,
  input  logic [63:0]  rd_check,

  output logic         ctx_access_valid,
  output logic         ctx_access_write,
  output logic [7:0]   ctx_access_qp,
  output logic [63:0]  ctx_access_write_data,
  input  logic [63:0]  ctx_access_read_data,
  input  logic         ctx_cmd_write,         // a register command writes the context in this cycle
  input  logic [7:0]   ctx_cmd_qp,
  input  logic [63:0]  ctx_cmd_write_data,
  output logic [7:0]   ctx_lookup_qp,
  input  logic         ctx_lookup_error,
  input  logic [1:0]   ctx_lookup_epoch,
  output logic         poison_error_valid,
  output logic [7:0]   poison_error_qp,
  output logic         ecc_error_valid,
  output logic [7:0]   ecc_error_qp,

  output logic         rsp_tvalid,
  input  logic         rsp_tready,
  output logic [511:0] rsp_tdata,
  output logic [63:0]  rsp_tkeep,
  output logic         rsp_tlast,
  output logic         rsp_stomp,

  output logic         err_valid,
  output logic [7:0]   err_qp,
  output logic [1:0]   err_cause,
  output logic         count_packet,
  output logic         count_nak,
  output logic         count_stomp,
  output logic         count_drained,
  output logic [3:0]   count_corrected,
  output logic [3:0]   count_uncorrectable
);

  localparam logic [1:0] KIND_ONLY   = 2'd0;
  localparam logic [1:0] KIND_MIDDLE = 2'd2;
  localparam logic [1:0] KIND_LAST   = 2'd3;

  localparam logic [1:0] CAUSE_POISON = 2'd1;
  localparam logic [1:0] CAUSE_ECC    = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    RECORD,
    DECIDE,
    STREAM
  } state_t;

  // One slot is one cycle of the packet stream: it reads at most one line
  // and emits at most one beat.
  typedef struct packed {
    logic valid;
    logic bank;        // packet constants in bank_*[bank]
    logic has_line;
    logic emit;        // a beat leaves for this slot
    logic first;       // first slot of the packet
    logic last;        // last slot, emits the last beat
    logic beat_first;  // emits beat 0, which carries the header
  } slot_t;

  // PACKET START
  state_t       state;
  logic         advance;                 // front of the pipeline moves
  logic         start;
  logic [6:0]   packet_tag;
  logic [3:0]   packet_tags;
  logic         packet_poison;
  logic         context_due;

  logic [7:0]   record_qp;
  logic [1:0]   record_epoch;
  logic [23:0]  record_psn;
  logic [1:0]   record_remainder;        // payload bytes modulo 4
  logic [1:0]   record_kind;

  logic [63:0]  context_word;
  logic [23:0]  read_msn;
  logic [23:0]  read_msn_next;
  logic [23:0]  context_msn_next;
  logic         lookup_error;            // of the cycle before
  logic [1:0]   lookup_epoch;
  logic         window_conflict;

  logic [12:0]  row_bytes;
  logic [5:0]   row_offset;
  logic         row_aeth;
  logic         row_prime;
  logic [4:0]   row_header_bytes;
  logic [6:0]   row_line_count;
  logic [12:0]  row_byte_end;
  logic [5:0]   plan_amount;
  logic [6:0]   plan_lines;
  logic [6:0]   plan_keep;

  logic         bank_busy;
  logic         decide;
  logic         drain;
  logic         nak;
  logic         message_end;
  logic [23:0]  context_msn;
  logic [23:0]  carried_msn;
  logic [127:0] header;
  logic         header_aeth;
  logic         write_back_due;
  logic         context_written;         // a register command writes this queue pair in DECIDE
  logic [23:0]  written_msn;
  logic [23:0]  written_msn_next;
  logic         header_due;
  logic         header_bank;
  logic         header_nak;
  logic         free_decided;

  // SLOT ISSUE
  logic         issue;
  logic         write_bank;
  logic [6:0]   cursor_tag;
  logic [2:0]   cursor_beat;
  logic [3:0]   cursor_tag_left;
  logic [6:0]   lines_left;
  logic [6:0]   slots_left;
  logic         prime;
  logic         first_pending;
  logic         beat_pending;
  logic [6:0]   issue_lines_left;
  logic [6:0]   issue_slots_left;
  logic         issue_prime;
  slot_t        slot;
  logic         slot_last_read;
  logic [6:0]   next_tag;

  // PIPELINE
  slot_t        at_read;                 // with rd_valid and rd_line
  logic         read_last;               // reads the last line of the packet
  slot_t        at_macro;                // data on the macro outputs
  slot_t        at_channel;              // stage 1
  slot_t        at_final;                // stage 2, rd_data
  slot_t        at_correct;              // stage 3
  slot_t        at_coarse;               // stage 4
  slot_t        at_newest;               // stage 5, merged this cycle
  logic         correct_uncorrectable;   // the line of the slot has a word in error
  logic [5:0]   correct_amount;
  logic         coarse_uncorrectable;
  logic         newest_uncorrectable;

  logic [127:0] bank_header [2];
  logic         bank_aeth [2];
  logic [6:0]   bank_keep [2];           // bytes in the last beat, 1 to 64
  logic [5:0]   bank_amount [2];
  logic [7:0]   bank_qp [2];
  logic         bank_nak [2];
  logic [1:0]   bank_match;

  logic [511:0] corrected_next;
  logic [7:0]   single_next;
  logic [7:0]   uncorrectable_next;
  logic         final_line;
  logic         correct_fresh;           // at_correct took its slot at the last edge
  logic [7:0]   correct_single_words;
  logic [7:0]   correct_uncorrectable_words;
  logic         failing;
  logic         failing_base;
  logic         counted;
  logic [511:0] corrected;
  logic         corrected_clk;
  logic [7:0]   single_words;
  logic [7:0]   uncorrectable_words;
  logic [3:0]   single_count;
  logic [3:0]   uncorrectable_count;

  logic [511:0] payload;
  logic         held_uncorrectable;
  logic         dropping;

  // MERGE AND OUTPUT
  logic         fire;
  logic         merge_bank;
  logic [63:0]  header_lanes;
  logic [63:0]  last_keep;
  logic         stomp_here;
  logic         beat_valid;
  logic [511:0] merge_data;
  logic [63:0]  merge_keep;
  logic         merge_last;
  logic         merge_stomp;
  logic         skid_empty;
  logic         skid_clk;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;
  logic         skid_stomp;
  logic         out_enable;

  assign advance    = skid_empty;
  assign rd_advance = advance;

  // HEAD AND TAG TABLE
  // head_ready is ignored while this packet's tags are being freed, because
  // tag state lowers it only in the cycle after head_free.
  assign start = state == IDLE && advance && head_ready && !free_decided && !(at_read.valid && read_last);

  assign tt_read_enable = start;
  assign tt_read_tag    = head_tag;

  always_ff @(posedge clk) begin
    if (start) begin
      packet_tag    <= head_tag;
      packet_tags   <= head_tags;
      packet_poison <= head_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RECORD) begin
      record_qp        <= tt_read_data[7:0];
      record_epoch     <= tt_read_data[9:8];
      record_psn       <= tt_read_data[33:10];
      record_remainder <= tt_read_data[35:34];
      record_kind      <= tt_read_data[56:55];
    end
  end

  // CONTEXT PORT
  // The context and the error bits are read straight from the tag table
  // output in RECORD. A register command may write this queue pair's
  // context after that read and before the decision. Its word then replaces
  // the one read, so that the packet carries the new context and the MSN
  // write-back continues from the written MSN instead of overwriting it.
  assign ctx_access_valid      = state == RECORD || write_back_due;
  assign ctx_access_write      = state != RECORD;
  assign ctx_access_qp         = state == RECORD ? tt_read_data[7:0] : record_qp;
  assign ctx_access_write_data = {context_msn_next, context_word[39:0]};
  assign ctx_lookup_qp         = state == RECORD ? tt_read_data[7:0] : record_qp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_due <= 1'b0;
    end else begin
      context_due <= state == RECORD;
    end
  end

  assign context_written = state == DECIDE && ctx_cmd_write && ctx_cmd_qp == record_qp;

  // The incremented MSN is registered with the word, as a carry tree,
  // because the macro read leaves no time for a ripple carry.
  assign read_msn = ctx_access_read_data[63:40];

  always_comb begin
    for (int i = 0; i < 24; i++) begin
      read_msn_next[i] = read_msn[i] ^ ((read_msn & 24'((1 << i) - 1)) == 24'((1 << i) - 1));
    end
  end

  assign written_msn      = ctx_cmd_write_data[63:40];
  assign written_msn_next = written_msn + 24'd1;

  // The command is later than the read whose data comes in the first DECIDE cycle, so it wins.
  always_ff @(posedge clk) begin
    if (context_written) begin
      context_word     <= ctx_cmd_write_data;
      context_msn_next <= written_msn_next;
    end else if (context_due) begin
      context_word     <= ctx_access_read_data;
      context_msn_next <= read_msn_next;
    end
  end

  // ERROR WINDOW
  // A packet of a queue pair waits until every line of earlier packets of
  // that queue pair has passed correction, so that a stomp puts the queue
  // pair in error before the next packet is judged. The error bits are
  // looked up a cycle before the decision, so the window reaches one stage
  // past correction.
  always_ff @(posedge clk) begin
    if (state == RECORD || state == DECIDE) begin
      lookup_error <= ctx_lookup_error;
      lookup_epoch <= ctx_lookup_epoch;
    end
  end

  assign bank_match[0] = bank_qp[0] == record_qp;
  assign bank_match[1] = bank_qp[1] == record_qp;

  assign window_conflict = (at_read.valid && bank_match[at_read.bank])
                        || (at_macro.valid && bank_match[at_macro.bank])
                        || (at_channel.valid && bank_match[at_channel.bank])
                        || (at_final.valid && bank_match[at_final.bank])
                        || (at_correct.valid && bank_match[at_correct.bank])
                        || (at_coarse.valid && bank_match[at_coarse.bank]);

  // PACKET PLAN
  assign row_bytes        = tt_read_data[46:34];
  assign row_offset       = tt_read_data[52:47];
  assign row_aeth         = tt_read_data[56:55] != KIND_MIDDLE;
  assign row_header_bytes = row_aeth ? 5'd16 : 5'd12;
  assign row_line_count   = row_bytes == 13'd0 ? 7'd0 : 7'((13'(row_offset) + row_bytes + 13'd63) >> 6);
  assign row_byte_end     = 13'(row_header_bytes) + row_bytes + 13'd63;
  assign row_prime        = row_offset >= 6'(row_header_bytes) && row_bytes != 13'd0;

  always_ff @(posedge clk) begin
    if (state == RECORD) begin
      plan_amount <= row_offset - 6'(row_header_bytes);
      plan_lines  <= row_line_count;
      plan_keep   <= 7'(row_byte_end[5:0]) + 7'd1;
    end
  end

  // DECISION
  // A bank of packet constants is rewritten only when no slot of the packet
  // that used it before is left in the pipeline.
  assign bank_busy = (at_read.valid && at_read.bank == write_bank)
                  || (at_macro.valid && at_macro.bank == write_bank)
                  || (at_channel.valid && at_channel.bank == write_bank)
                  || (at_final.valid && at_final.bank == write_bank)
                  || (at_correct.valid && at_correct.bank == write_bank)
                  || (at_coarse.valid && at_coarse.bank == write_bank)
                  || (at_newest.valid && at_newest.bank == write_bank);

  assign decide = state == DECIDE && advance && !bank_busy && !window_conflict;
  assign drain  = lookup_error || lookup_epoch != record_epoch;
  assign nak    = !drain && packet_poison;

  assign message_end = record_kind == KIND_LAST || record_kind == KIND_ONLY;
  assign context_msn = context_word[63:40];
  assign carried_msn = (!header_nak && message_end) ? context_msn_next : context_msn;

  // The header is written into its bank in the cycle after the decision,
  // when the context read of a decision in the first DECIDE cycle is in.
  rre_header u_header (
    .nak              (header_nak),
    .kind             (record_kind),
    .payload_remainder(record_remainder),
    .pkey             (context_word[39:24]),
    .dest_qp          (context_word[23:0]),
    .psn              (record_psn),
    .msn              (carried_msn),
    .header           (header),
    .aeth             (header_aeth)
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic         bank_write;
    logic         bank_clk;
    logic         header_write;
    logic         header_clk;
    logic [127:0] header_bytes;
    logic         aeth;
    logic [6:0]   keep;
    logic [5:0]   amount;
    logic [7:0]   qp;
    logic         acknowledge;

    assign bank_write = decide && !drain && write_bank == 1'(b);

    rre_clock_gate u_bank_gate (
      .clk      (clk),
      .enable   (bank_write),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(bank_clk)
    );

    assign header_write = header_due && header_bank == 1'(b);

    rre_clock_gate u_header_gate (
      .clk      (clk),
      .enable   (header_write),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk) begin
      header_bytes <= header;
      aeth         <= header_aeth;
    end

    always_ff @(posedge bank_clk) begin
      keep         <= nak ? 7'd16 : plan_keep;
      amount       <= plan_amount;
      qp           <= record_qp;
      acknowledge  <= nak;
    end

    assign bank_header[b] = header_bytes;
    assign bank_aeth[b]   = aeth;
    assign bank_keep[b]   = keep;
    assign bank_amount[b] = amount;
    assign bank_qp[b]     = qp;
    assign bank_nak[b]    = acknowledge;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_bank <= 1'b0;
    end else if (decide && !drain) begin
      write_bank <= !write_bank;
    end
  end

  assign poison_error_valid = decide && nak;
  assign poison_error_qp    = record_qp;

  // HEADER AND MSN WRITE-BACK
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_back_due <= 1'b0;
      header_due     <= 1'b0;
      free_decided   <= 1'b0;
    end else begin
      write_back_due <= decide && !drain && !nak && message_end;
      header_due     <= decide && !drain;
      free_decided   <= decide && (drain || nak || plan_lines == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      header_bank <= write_bank;
      header_nak  <= nak;
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RECORD;
          end
        end
        RECORD: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (decide && (drain || nak || issue_slots_left == 7'd1)) begin
            state <= IDLE;
          end else if (decide) begin
            state <= STREAM;
          end
        end
        default: begin
          if (issue && slot.last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // SLOT GENERATOR
  // An Acknowledge is one slot with no line. A packet whose first line
  // starts at or after the header length primes the held line with a slot
  // that emits no beat.
  assign issue = (decide && !drain) || (state == STREAM && advance);

  assign issue_lines_left = (state == DECIDE && nak) ? 7'd0 : lines_left;
  assign issue_slots_left = (state == DECIDE && nak) ? 7'd1 : slots_left;
  assign issue_prime      = !(state == DECIDE && nak) && prime;

  assign slot.valid         = issue;
  assign slot.bank          = state == DECIDE ? write_bank : !write_bank;
  assign slot.has_line      = issue_lines_left != 7'd0;
  assign slot.emit          = !(issue_prime && first_pending);
  assign slot.first         = first_pending;
  assign slot.last          = issue_slots_left == 7'd1;
  assign slot.beat_first    = beat_pending && !(issue_prime && first_pending);
  assign slot_last_read     = issue_lines_left == 7'd1;

  assign next_tag = cursor_tag == 7'(TAGS - 1) ? 7'd0 : cursor_tag + 7'd1;

  always_ff @(posedge clk) begin
    if (state == RECORD) begin
      cursor_tag      <= packet_tag;
      cursor_beat     <= 3'd0;
      cursor_tag_left <= tt_read_data[60:57];
      lines_left      <= row_line_count;
      slots_left      <= row_byte_end[12:6] + 7'(row_prime);
      prime           <= row_prime;
      first_pending   <= 1'b1;
      beat_pending    <= 1'b1;
    end else if (issue) begin
      slots_left    <= slots_left - 7'd1;
      first_pending <= 1'b0;
      if (slot.emit) begin
        beat_pending <= 1'b0;
      end
      if (slot.has_line) begin
        lines_left <= lines_left - 7'd1;
        if (cursor_tag_left == 4'd1) begin
          cursor_tag      <= next_tag;
          cursor_beat     <= 3'd0;
          cursor_tag_left <= 4'd8;
        end else begin
          cursor_beat     <= cursor_beat + 3'd1;
          cursor_tag_left <= cursor_tag_left - 4'd1;
        end
      end
    end
  end

  // STAGE 0, READ REQUEST
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      at_read.valid <= 1'b0;
    end else if (advance) begin
      at_read.valid <= slot.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      at_read.bank          <= slot.bank;
      at_read.has_line      <= slot.has_line;
      at_read.emit          <= slot.emit;
      at_read.first         <= slot.first;
      at_read.last          <= slot.last;
      at_read.beat_first    <= slot.beat_first;
      read_last             <= slot_last_read;
      rd_line               <= {cursor_tag, cursor_beat};
    end
  end

  assign rd_valid = at_read.valid && at_read.has_line;

  // A tag is freed at the edge at which the macros take its last read.
  assign head_free = free_decided || (advance && at_read.valid && read_last);

  // STAGES 1 AND 2, SLOTS BESIDE THE STAGING REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      at_macro.valid   <= 1'b0;
      at_channel.valid <= 1'b0;
      at_final.valid   <= 1'b0;
    end else if (advance) begin
      at_macro.valid   <= at_read.valid;
      at_channel.valid <= at_macro.valid;
      at_final.valid   <= at_channel.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      at_macro[$bits(slot_t)-2:0]   <= at_read[$bits(slot_t)-2:0];
      at_channel[$bits(slot_t)-2:0] <= at_macro[$bits(slot_t)-2:0];
      at_final[$bits(slot_t)-2:0]   <= at_channel[$bits(slot_t)-2:0];
    end
  end

  // STAGE 3, CORRECTION
  // The decoder flags of each word are registered with the corrected line, and the packet's failing
  // flag follows from them in the next cycle. Words of a line after the packet's first uncorrectable
  // line are not counted, because the rest of that packet is drained.
  rre_ecc_decode u_decode (
    .data         (rd_data),
    .check        (rd_check),
    .corrected    (corrected_next),
    .single       (single_next),
    .uncorrectable(uncorrectable_next)
  );

  assign final_line = at_final.valid && at_final.has_line;

  rre_clock_gate u_corrected_gate (
    .clk      (clk),
    .enable   (advance && final_line),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(corrected_clk)
  );

  always_ff @(posedge corrected_clk) begin
    corrected <= corrected_next;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      at_correct.valid <= 1'b0;
      correct_fresh    <= 1'b0;
    end else begin
      if (advance) begin
        at_correct.valid <= at_final.valid;
      end
      correct_fresh <= advance && at_final.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      at_correct[$bits(slot_t)-2:0] <= at_final[$bits(slot_t)-2:0];
      correct_single_words          <= final_line ? single_next : 8'h00;
      correct_uncorrectable_words   <= final_line ? uncorrectable_next : 8'h00;
      correct_amount                <= bank_amount[at_final.bank];
    end
  end

  // PACKET FAILING
  assign correct_uncorrectable = correct_uncorrectable_words != 8'h00;
  assign failing_base          = at_correct.first ? 1'b0 : failing;
  assign counted               = correct_fresh && !failing_base;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      failing <= 1'b0;
    end else if (correct_fresh) begin
      failing <= failing_base || correct_uncorrectable;
    end
  end

  assign single_words        = counted ? correct_single_words : 8'h00;
  assign uncorrectable_words = counted ? correct_uncorrectable_words : 8'h00;

  assign ecc_error_valid = uncorrectable_words != 8'h00;
  assign ecc_error_qp    = bank_qp[at_correct.bank];

  always_comb begin
    single_count        = 4'd0;
    uncorrectable_count = 4'd0;
    for (int w = 0; w < 8; w++) begin
      single_count        = single_count + 4'(single_words[w]);
      uncorrectable_count = uncorrectable_count + 4'(uncorrectable_words[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_corrected     <= 4'd0;
      count_uncorrectable <= 4'd0;
    end else begin
      count_corrected     <= single_count;
      count_uncorrectable <= uncorrectable_count;
    end
  end

  // STAGES 4 AND 5, ROTATION
  rre_rotate u_rotate (
    .clk        (clk),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .coarse_load(advance && at_correct.valid && at_correct.has_line),
    .line       (corrected),
    .amount     (correct_amount),
    .fine_load  (advance && at_coarse.valid && at_coarse.has_line),
    .held_load  (advance && at_newest.valid && at_newest.has_line),
    .beat       (payload)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      at_coarse.valid <= 1'b0;
      at_newest.valid <= 1'b0;
    end else if (advance) begin
      at_coarse.valid <= at_correct.valid;
      at_newest.valid <= at_coarse.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      at_coarse[$bits(slot_t)-2:0] <= at_correct[$bits(slot_t)-2:0];
      at_newest[$bits(slot_t)-2:0] <= at_coarse[$bits(slot_t)-2:0];
      coarse_uncorrectable         <= correct_uncorrectable;
      newest_uncorrectable         <= coarse_uncorrectable;
    end
  end

  // STAGE 6, MERGE WITH THE HEADER
  // A line in error stomps the first beat that carries one of its bytes. The
  // newest line carries bytes in this beat unless the rotation is zero, and
  // the held line always does after the first slot.
  assign fire       = advance && at_newest.valid;
  assign merge_bank = at_newest.bank;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      header_lanes[j] = at_newest.beat_first && (j < 12 || (j < 16 && bank_aeth[merge_bank]));
      last_keep[j]    = j < int'(bank_keep[merge_bank]);
    end
  end

  assign stomp_here = at_newest.emit && !bank_nak[merge_bank]
                   && ((held_uncorrectable && !at_newest.first)
                    || (newest_uncorrectable && bank_amount[merge_bank] != 6'd0));

  assign beat_valid = at_newest.valid && at_newest.emit && !dropping;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      merge_data[8*j +: 8] = header_lanes[j] ? bank_header[merge_bank][8*(j%16) +: 8] : payload[8*j +: 8];
    end
  end

  assign merge_keep  = at_newest.last ? last_keep : '1;
  assign merge_last  = at_newest.last || stomp_here;
  assign merge_stomp = stomp_here;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropping           <= 1'b0;
      held_uncorrectable <= 1'b0;
    end else if (fire) begin
      if (at_newest.last) begin
        dropping <= 1'b0;
      end else if (beat_valid && stomp_here) begin
        dropping <= 1'b1;
      end
      if (at_newest.has_line) begin
        held_uncorrectable <= newest_uncorrectable;
      end
    end
  end

  // EVENTS AND COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_valid     <= 1'b0;
      err_qp        <= 8'd0;
      err_cause     <= 2'd0;
      count_packet  <= 1'b0;
      count_nak     <= 1'b0;
      count_stomp   <= 1'b0;
      count_drained <= 1'b0;
    end else begin
      err_valid     <= fire && beat_valid && (bank_nak[merge_bank] || stomp_here);
      count_packet  <= fire && beat_valid && at_newest.last && !bank_nak[merge_bank] && !stomp_here;
      count_nak     <= fire && beat_valid && bank_nak[merge_bank];
      count_stomp   <= fire && beat_valid && stomp_here;
      count_drained <= decide && drain;
      if (fire && beat_valid && (bank_nak[merge_bank] || stomp_here)) begin
        err_qp    <= bank_qp[merge_bank];
        err_cause <= bank_nak[merge_bank] ? CAUSE_POISON : CAUSE_ECC;
      end
    end
  end

  // SKID AND OUTPUT REGISTER
  // Only the output register and the skid valid see rsp_tready. The skid
  // takes every merged beat while it is empty, and the front stalls on the
  // registered skid valid.
  assign out_enable = rsp_tready || !rsp_tvalid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_empty <= 1'b1;
    end else if (!skid_empty) begin
      skid_empty <= out_enable;
    end else begin
      skid_empty <= !(fire && beat_valid && !out_enable);
    end
  end

  rre_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (fire),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= merge_data;
    skid_keep  <= merge_keep;
    skid_last  <= merge_last;
    skid_stomp <= merge_stomp;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rsp_tvalid <= 1'b0;
      rsp_tkeep  <= 64'd0;
      rsp_tlast  <= 1'b0;
      rsp_stomp  <= 1'b0;
    end else if (out_enable && !skid_empty) begin
      rsp_tvalid <= 1'b1;
      rsp_tkeep  <= skid_keep;
      rsp_tlast  <= skid_last;
      rsp_stomp  <= skid_stomp;
    end else if (out_enable && fire && beat_valid) begin
      rsp_tvalid <= 1'b1;
      rsp_tkeep  <= merge_keep;
      rsp_tlast  <= merge_last;
      rsp_stomp  <= merge_stomp;
    end else if (out_enable) begin
      rsp_tvalid <= 1'b0;
      rsp_tkeep  <= 64'd0;
      rsp_tlast  <= 1'b0;
      rsp_stomp  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_enable) begin
      rsp_tdata <= skid_empty ? merge_data : skid_data;
    end
  end

`ifndef SYNTHESIS
  // LATENCY BOUND
  // Every payload byte is loaded into the output register within 7 cycles
  // with rsp_tready high, counted from its staging read up to the cycle of
  // the load. The front stalls on the registered skid valid, so a cycle of
  // back-pressure reaches it one cycle later and the count takes rsp_tready
  // of the cycle before each step.
  int unsigned ready_cycles;
  int unsigned stamp_macro;
  int unsigned stamp_channel;
  int unsigned stamp_final;
  int unsigned stamp_correct;
  int unsigned stamp_coarse;
  int unsigned stamp_newest;
  int unsigned stamp_held;
  int unsigned lane_age [64];
  int unsigned skid_stamp [64];
  int unsigned out_age [64];
  logic [63:0] lane_payload;
  logic [63:0] skid_payload;
  logic [63:0] out_payload;
  logic        out_fresh;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_cycles <= 0;
    end else if (rsp_tready) begin
      ready_cycles <= ready_cycles + 1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stamp_macro   <= ready_cycles;
      stamp_channel <= stamp_macro;
      stamp_final   <= stamp_channel;
      stamp_correct <= stamp_final;
      stamp_coarse  <= stamp_correct;
      if (at_coarse.valid && at_coarse.has_line) begin
        stamp_newest <= stamp_coarse;
      end
      if (at_newest.valid && at_newest.has_line) begin
        stamp_held <= stamp_newest;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      lane_age[j]     = j + int'(bank_amount[merge_bank]) < 64 ? stamp_held : stamp_newest;
      lane_payload[j] = merge_keep[j] && !header_lanes[j] && !merge_stomp && !bank_nak[merge_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_fresh <= 1'b0;
    end else begin
      out_fresh <= out_enable && (!skid_empty || (fire && beat_valid));
    end
    if (skid_empty && fire) begin
      skid_stamp   <= lane_age;
      skid_payload <= lane_payload;
    end
    if (out_enable) begin
      for (int j = 0; j < 64; j++) begin
        out_age[j] <= ready_cycles - (skid_empty ? lane_age[j] : skid_stamp[j]);
      end
      out_payload <= skid_empty ? lane_payload : skid_payload;
    end
  end

  for (genvar j = 0; j < 64; j++) begin : g_latency
    assert property (@(posedge clk) disable iff (!reset_n) rsp_tvalid && out_fresh && out_payload[j] |-> out_age[j] <= 7)
      else $error("byte lane %0d loaded %0d cycles after its staging read", j, out_age[j]);
  end

  // PROTOCOL
  assert property (@(posedge clk) disable iff (!reset_n) !(state == RECORD && write_back_due))
    else $error("context read meets the MSN write-back");
  assert property (@(posedge clk) disable iff (!reset_n) issue && slot.has_line |-> cursor_tag_left != 4'd0)
    else $error("line issued past the end of its tag");
  assert property (@(posedge clk) disable iff (!reset_n)
                   issue && slot_last_read |-> 32'(cursor_tag) == (32'(packet_tag) + 32'(packet_tags) - 1) % TAGS)
    else $error("last line read from another tag than the packet's last");
  assert property (@(posedge clk) disable iff (!reset_n) state == DECIDE |-> packet_tags != 4'd0)
    else $error("head packet with no tags");
`endif

endmodule
