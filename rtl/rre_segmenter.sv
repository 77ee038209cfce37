// Segmenter: cuts requests into 4 KB packets and 512-byte host reads and issues their tags.
module rre_segmenter #(
  parameter int TAGS = 128
) (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         request_valid,
  input  logic [127:0] request_data,       // {len, addr, psn, qp}
  input  logic [1:0]   request_epoch,
  output logic         request_pop,

  input  logic [7:0]   tag_limit,
  input  logic         tag_freed,          // one tag freed at this edge

  output logic         issue_valid,        // to tag state, one cycle after the issue
  output logic [6:0]   issue_tag,
  output logic [3:0]   issue_lines,
  output logic         issue_last,

  output logic         tt_write_enable,
  output logic [6:0]   tt_write_tag,
  output logic [63:0]  tt_write_data,

  output logic         hrd_valid,
  input  logic         hrd_ready,
  output logic [6:0]   hrd_tag,
  output logic [63:0]  hrd_addr,
  output logic [3:0]   hrd_beats,

  output logic         quiet,
  output logic         busy,
  output logic [7:0]   outstanding,
  output logic         count_host_read
);

  localparam logic [12:0] PACKET_BYTES = 13'd4096;

  // request
  logic         active;
  logic         setup;
  logic [7:0]   qp;
  logic [1:0]   epoch;
  logic [23:0]  psn;
  logic [23:0]  psn_next;
  logic [31:0]  bytes_left;
  logic [31:12] bytes_left_next;
  logic [51:0]  page;                      // address bits 63:12 of the packet start
  logic [51:0]  page_next;
  logic [11:0]  offset;                    // address bits 11:0, the same for every packet
  logic         first_packet;
  logic         fits;                      // the rest fits in one packet

  // packet
  logic [12:0]  packet_bytes;
  logic         last_packet;
  logic         zero;
  logic [6:0]   cursor;                    // line of the next read, from the page of the packet start
  logic [6:0]   final_line;                // line of the last packet byte
  logic         first_tag;

  // issue
  logic [6:0]   tail;
  logic [6:0]   block_next;
  logic         last_tag;
  logic [2:0]   end_line;
  logic [3:0]   lines;
  logic [1:0]   kind;
  logic         room;
  logic         issue;
  logic         host_read;
  logic [6:0]   read_tag;
  logic [63:0]  read_addr;

  // skid entry behind the host read register
  logic         skid_valid;
  logic [6:0]   skid_tag;
  logic [63:0]  skid_addr;
  logic [3:0]   skid_beats;

  logic [10:0]  quiet_count;

  // QUIET PERIOD
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet       <= 1'b1;
      quiet_count <= 11'd0;
    end else if (quiet) begin
      quiet_count <= quiet_count + 11'd1;
      if (quiet_count == 11'd2047) begin
        quiet <= 1'b0;
      end
    end
  end

  // REQUEST
  assign request_pop = ~active & request_valid;
  assign fits        = (bytes_left[31:13] == 19'd0) & (~bytes_left[12] | (bytes_left[11:0] == 12'd0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      setup  <= 1'b0;
    end else if (request_pop) begin
      active <= 1'b1;
      setup  <= 1'b1;
    end else if (setup) begin
      setup <= 1'b0;
    end else if (issue & last_tag) begin
      active <= ~last_packet;
      setup  <= ~last_packet;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      qp                <= request_data[7:0];
      psn               <= request_data[31:8];
      page              <= request_data[95:44];
      offset            <= request_data[43:32];
      bytes_left        <= request_data[127:96];
      epoch             <= request_epoch;
      first_packet      <= 1'b1;
    end else if (issue & last_tag) begin
      psn               <= psn_next;
      page              <= page_next;
      bytes_left[31:12] <= bytes_left_next;
      first_packet      <= 1'b0;
    end
  end

  // PACKET SETUP
  // The values of the next packet are ready before its first issue, so the issue only selects them.
  always_ff @(posedge clk) begin
    if (setup) begin
      packet_bytes    <= fits ? bytes_left[12:0] : PACKET_BYTES;
      last_packet     <= fits;
      zero            <= bytes_left == 32'd0;
      final_line      <= 7'(({1'b0, offset} + (fits ? bytes_left[12:0] : PACKET_BYTES) - 13'd1) >> 6);
      page_next       <= page + 52'd1;
      psn_next        <= psn + 24'd1;
      bytes_left_next <= bytes_left[31:12] - 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup) begin
      cursor    <= {1'b0, offset[11:6]};
      first_tag <= 1'b1;
    end else if (issue) begin
      cursor    <= block_next;
      first_tag <= 1'b0;
    end
  end

  // HOST READ OF ONE BLOCK
  assign block_next = {cursor[6:3] + 4'd1, 3'd0};
  assign last_tag   = zero | (cursor[6:3] == final_line[6:3]);
  assign end_line   = last_tag ? final_line[2:0] : 3'd7;
  assign lines      = zero ? 4'd0 : {1'b0, end_line - cursor[2:0]} + 4'd1;

  always_comb begin
    kind = 2'd2;
    if (first_packet & last_packet) begin
      kind = 2'd0;
    end else if (first_packet) begin
      kind = 2'd1;
    end else if (last_packet) begin
      kind = 2'd3;
    end
  end

  // TAG ISSUE
  // The issue stalls on the registered skid flag rather than on hrd_ready, to keep the port budget off
  // the issue logic. One more read can therefore be issued after hrd_ready falls.
  if (TAGS < 128) begin : g_small
    assign room = (outstanding < tag_limit) & (outstanding < 8'(TAGS));
  end else begin : g_full
    assign room = outstanding < tag_limit;
  end

  assign issue     = active & ~setup & ~quiet & room & (zero | ~skid_valid);
  assign host_read = issue & ~zero;
  assign read_tag  = tail;
  assign read_addr = {(cursor[6] ? page_next : page), cursor[5:0], 6'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail        <= 7'd0;
      outstanding <= 8'd0;
    end else begin
      if (issue) begin
        tail <= (tail == 7'(TAGS - 1)) ? 7'd0 : tail + 7'd1;
      end
      if (issue & ~tag_freed) begin
        outstanding <= outstanding + 8'd1;
      end else if (~issue & tag_freed) begin
        outstanding <= outstanding - 8'd1;
      end
    end
  end

  // HOST READ REGISTER AND SKID ENTRY
  // A read issued while the head is held waits in the skid entry. Both registers load whenever they are
  // free, so the issue logic reaches the valid bits only.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hrd_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (host_read | skid_valid) begin
        hrd_valid <= 1'b1;
      end else if (hrd_ready) begin
        hrd_valid <= 1'b0;
      end
      skid_valid <= hrd_valid & ~hrd_ready & (skid_valid | host_read);
    end
  end

  always_ff @(posedge clk) begin
    if (~hrd_valid | hrd_ready) begin
      hrd_tag   <= skid_valid ? skid_tag : read_tag;
      hrd_addr  <= skid_valid ? skid_addr : read_addr;
      hrd_beats <= skid_valid ? skid_beats : lines;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_tag   <= read_tag;
      skid_addr  <= read_addr;
      skid_beats <= lines;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_host_read <= 1'b0;
    end else begin
      count_host_read <= hrd_valid & hrd_ready;
    end
  end

  // TAG RECORD AND TAG STATE
  // Both are written one edge after the issue, which keeps the issue logic off their write enables. The read
  // leaves at that edge at the earliest, so no completion or release can see the tag before it is written.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid     <= 1'b0;
      tt_write_enable <= 1'b0;
    end else begin
      issue_valid     <= issue;
      tt_write_enable <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_tag     <= tail;
      issue_lines   <= lines;
      issue_last    <= last_tag;
      tt_write_tag  <= tail;
      tt_write_data <= {3'd0, lines, kind, last_tag, first_tag, offset[5:0], packet_bytes, psn, epoch, qp};
    end
  end

  assign busy = active;

endmodule
