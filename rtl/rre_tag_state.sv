// Tag state: line counts, poison and packet ends of every tag, and the head packet for the release.
module rre_tag_state #(
  parameter int TAGS = 128
) (
  input  logic       clk,
  input  logic       reset_n,

  // issue, from segmenter flops
  input  logic       issue_valid,
  input  logic [6:0] issue_tag,
  input  logic [3:0] issue_lines,
  input  logic       issue_last,

  // ingress index stage
  input  logic [6:0] lookup_tag,
  output logic       lookup_live,
  output logic [3:0] lookup_landed,
  output logic [3:0] lookup_expected,

  // ingress write stage, lines of a tag land in beat order
  input  logic       land_valid,
  input  logic [6:0] land_tag,
  input  logic [3:0] land_count,
  input  logic       land_done,
  input  logic       land_poison,

  // head packet
  output logic       head_ready,
  output logic [6:0] head_tag,
  output logic [3:0] head_tags,
  output logic       head_poison,
  input  logic       head_free,

  output logic       tag_freed
);

  localparam int PACKETS = 2;

  logic [3:0] expected [TAGS];
  logic [3:0] landed   [TAGS];
  logic       live     [TAGS];
  logic       done     [TAGS];
  logic       last     [TAGS];
  logic       poison   [TAGS];

  logic [7:0] scan_pending;              // tags issued and not yet scanned
  logic [6:0] scan;
  logic [6:0] scan_ahead;                // the tag after scan
  logic       scan_done;                 // flags of tag scan, read in the cycle before
  logic       scan_last;
  logic       scan_poison;
  logic       scan_step;
  logic [6:0] packet_start;
  logic [3:0] packet_tags;
  logic       packet_poison;
  logic       push;

  logic [6:0] queue_start  [PACKETS];
  logic [3:0] queue_tags   [PACKETS];
  logic       queue_poison [PACKETS];
  logic [1:0] queue_count;
  logic       queue_write;
  logic       queue_read;
  logic       hold;

  logic [7:0] free_left;
  logic [6:0] free_tag;

  // PER-TAG STATE
  for (genvar t = 0; t < TAGS; t++) begin : g_tag
    logic issue_here;
    logic land_here;
    logic free_here;

    assign issue_here = issue_valid & (issue_tag == 7'(t));
    assign land_here  = land_valid & (land_tag == 7'(t));
    assign free_here  = tag_freed & (free_tag == 7'(t));

    always_ff @(posedge clk) begin
      if (issue_here) begin
        expected[t] <= issue_lines;
        last[t]     <= issue_last;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_here) begin
        landed[t] <= 4'd0;
        done[t]   <= issue_lines == 4'd0;
        poison[t] <= 1'b0;
      end else if (land_here) begin
        landed[t] <= land_count;
        done[t]   <= land_done;
        poison[t] <= poison[t] | land_poison;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        live[t] <= 1'b0;
      end else if (issue_here) begin
        live[t] <= 1'b1;
      end else if (free_here) begin
        live[t] <= 1'b0;
      end
    end
  end

  // INGRESS LOOKUP
  assign lookup_live     = live[lookup_tag];
  assign lookup_landed   = landed[lookup_tag];
  assign lookup_expected = expected[lookup_tag];

  // PACKET SCAN
  // The scan walks the issued tags in order, one a cycle, and stops at a tag with lines still to land.
  // The flags of the tag are read into flops and used in the next cycle, and a step reads those of the
  // tag after it. A tag stays done until it is reissued, which is after its packet has left, so a read
  // a cycle old is safe.
  assign scan_step = scan_done & (queue_count != 2'(PACKETS));
  assign push      = scan_step & scan_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_done <= 1'b0;
    end else if (scan_step) begin
      scan_done <= (scan_pending > 8'd1) & done[scan_ahead];
    end else begin
      scan_done <= (scan_pending != 8'd0) & done[scan];
    end
  end

  always_ff @(posedge clk) begin
    if (scan_step) begin
      scan_last   <= last[scan_ahead];
      scan_poison <= poison[scan_ahead];
    end else begin
      scan_last   <= last[scan];
      scan_poison <= poison[scan];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_pending  <= 8'd0;
      scan          <= 7'd0;
      scan_ahead    <= 7'd1;
      packet_start  <= 7'd0;
      packet_tags   <= 4'd0;
      packet_poison <= 1'b0;
    end else begin
      scan_pending <= scan_pending + {7'd0, issue_valid} - {7'd0, scan_step};
      if (scan_step) begin
        scan       <= scan_ahead;
        scan_ahead <= (scan_ahead == 7'(TAGS - 1)) ? 7'd0 : scan_ahead + 7'd1;
        if (scan_last) begin
          packet_start  <= scan_ahead;
          packet_tags   <= 4'd0;
          packet_poison <= 1'b0;
        end else begin
          packet_tags   <= packet_tags + 4'd1;
          packet_poison <= packet_poison | scan_poison;
        end
      end
    end
  end

  // HEAD QUEUE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, head_free};
      if (push) begin
        queue_write <= ~queue_write;
      end
      if (head_free) begin
        queue_read <= ~queue_read;
      end
    end
  end

  for (genvar i = 0; i < PACKETS; i++) begin : g_packet
    always_ff @(posedge clk) begin
      if (push & (queue_write == 1'(i))) begin
        queue_start[i]  <= packet_start;
        queue_tags[i]   <= packet_tags + 4'd1;
        queue_poison[i] <= packet_poison | scan_poison;
      end
    end
  end

  // The release sees the next packet no earlier than the second cycle after head_free.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold <= 1'b0;
    end else begin
      hold <= head_free;
    end
  end

  assign head_ready  = (queue_count != 2'd0) & ~hold;
  assign head_tag    = queue_start[queue_read];
  assign head_tags   = queue_tags[queue_read];
  assign head_poison = queue_poison[queue_read];

  // FREE
  // Tags of a released packet leave the window one a cycle, and each one lets the segmenter reissue it.
  assign tag_freed = free_left != 8'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_left <= 8'd0;
      free_tag  <= 7'd0;
    end else begin
      free_left <= free_left + (head_free ? {4'd0, head_tags} : 8'd0) - {7'd0, tag_freed};
      if (tag_freed) begin
        free_tag <= (free_tag == 7'(TAGS - 1)) ? 7'd0 : free_tag + 7'd1;
      end
    end
  end

endmodule
