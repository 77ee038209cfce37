// Request intake: four-entry queue with the queue pair enable and epoch taken at acceptance.
module rre_intake (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  input  logic         enable,
  input  logic [255:0] qp_enable,
  input  logic [511:0] qp_epoch,

  output logic         request_valid,
  output logic [127:0] request_data,       // {len, addr, psn, qp}
  output logic [1:0]   request_epoch,
  input  logic         request_pop,

  output logic         busy,
  output logic         count_desc,
  output logic         count_desc_dropped
);

  localparam int ENTRIES = 4;

  logic         in_valid;
  logic [127:0] in_data;
  logic         in_presented;
  logic         accept;

  logic         lookup_valid;
  logic [7:0]   lookup_enables;     // of the request's group of eight queue pairs
  logic [15:0]  lookup_epochs;
  logic [2:0]   lookup_member;
  logic         lookup_enable;
  logic [1:0]   lookup_epoch;
  logic [1:0]   lookup_slot;

  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   count;
  logic [2:0]   count_next;
  logic         head_ready;
  logic         head_drop;
  logic         pop;

  logic [127:0] entry_data  [ENTRIES];
  logic [1:0]   entry_epoch [ENTRIES];
  logic         entry_drop  [ENTRIES];
  logic         entry_ready [ENTRIES];

  // PORT INPUTS
  always_ff @(posedge clk) begin
    in_valid <= desc_valid;
    in_data  <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_presented <= 1'b0;
    end else begin
      in_presented <= desc_ready;
    end
  end

  assign accept = in_valid & in_presented;

  // READY
  // desc_ready leaves a flop, so it counts a transfer that may be happening at this edge as taken.
  assign count      = write_pointer - read_pointer;
  assign count_next = count + {2'd0, accept} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= enable & ((count_next + {2'd0, desc_ready}) < 3'(ENTRIES));
    end
  end

  // ENABLE AND EPOCH LOOKUP
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
    end
  end

  // The bits of the request's group are sampled at the edge after acceptance, and its own bits are
  // picked from them in the next cycle, which splits the 256-way mux over two cycles.
  always_ff @(posedge clk) begin
    lookup_enables <= qp_enable[8*in_data[7:3] +: 8];
    lookup_epochs  <= qp_epoch[16*in_data[7:3] +: 16];
    lookup_member  <= in_data[2:0];
    lookup_slot    <= write_pointer[1:0];
  end

  assign lookup_enable = lookup_enables[lookup_member];
  assign lookup_epoch  = lookup_epochs[2*lookup_member +: 2];

  // QUEUE
  // The payload is written at acceptance and the flags one cycle later, when the lookup is back.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         write_open;
    logic         gated_clk;
    logic [127:0] data;

    assign write_open = accept & (write_pointer[1:0] == 2'(i));

    rre_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (write_open),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= in_data;
    end

    assign entry_data[i] = data;

    always_ff @(posedge clk) begin
      if (lookup_valid & (lookup_slot == 2'(i))) begin
        entry_epoch[i] <= lookup_epoch;
        entry_drop[i]  <= ~lookup_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_ready[i] <= 1'b0;
      end else if (lookup_valid & (lookup_slot == 2'(i))) begin
        entry_ready[i] <= 1'b1;
      end else if (pop & (read_pointer[1:0] == 2'(i))) begin
        entry_ready[i] <= 1'b0;
      end
    end
  end

  // HEAD
  // A request of a disabled queue pair leaves the queue by itself.
  assign head_ready = entry_ready[read_pointer[1:0]];
  assign head_drop  = entry_drop[read_pointer[1:0]];
  assign pop        = head_ready & (head_drop | request_pop);

  assign request_valid = head_ready & ~head_drop;
  assign request_data  = entry_data[read_pointer[1:0]];
  assign request_epoch = entry_epoch[read_pointer[1:0]];

  // STATUS AND EVENTS
  assign busy = (count != 3'd0) | accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_desc         <= 1'b0;
      count_desc_dropped <= 1'b0;
    end else begin
      count_desc         <= lookup_valid;
      count_desc_dropped <= lookup_valid & ~lookup_enable;
    end
  end

endmodule
