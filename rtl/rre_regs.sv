// Control and status registers and event counters in the clk domain.
module rre_regs (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         handshake_reset_n,      // both resets, synchronized to clk
  input  logic         scan_en,
  input  logic         test_mode,

  // handshake from rre_reg_port
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [15:2]  request_address,
  input  logic [31:0]  request_write_data,
  output logic         response_toggle,
  output logic [31:0]  response_read_data,

  // control
  output logic         enable,
  output logic [7:0]   tag_limit,
  output logic [255:0] qp_enable,
  output logic         inject_single,
  output logic         inject_double,
  output logic [2:0]   inject_word,
  input  logic         inject_done,

  // queue pair context
  output logic         clear_valid,
  output logic [7:0]   clear_qp,
  output logic         cmd_valid,
  output logic         cmd_write,
  output logic [7:0]   cmd_qp,
  output logic [63:0]  cmd_write_data,
  input  logic         cmd_done,
  input  logic [63:0]  cmd_read_data,
  input  logic [255:0] qp_error,

  // status
  input  logic         quiet,
  input  logic         intake_busy,
  input  logic         segmenter_busy,
  input  logic [7:0]   outstanding,

  // counter events
  input  logic         count_desc,
  input  logic         count_desc_dropped,
  input  logic         count_host_read,
  input  logic         count_cpl_landed,
  input  logic         count_cpl_discarded,
  input  logic         count_packet,
  input  logic         count_nak,
  input  logic         count_stomp,
  input  logic         count_drained,
  input  logic [3:0]   count_corrected,
  input  logic [3:0]   count_uncorrectable
);

  localparam logic [31:0] ID_VALUE = 32'h5252_4501;

  localparam int COUNTERS = 11;

  // word addresses
  localparam logic [13:0] A_ID          = 14'h0000;
  localparam logic [13:0] A_CTRL        = 14'h0001;
  localparam logic [13:0] A_STATUS      = 14'h0002;
  localparam logic [13:0] A_TAG_LIMIT   = 14'h0003;
  localparam logic [13:0] A_ECC_INJECT  = 14'h0004;
  localparam logic [13:0] A_QP_CLEAR    = 14'h0005;
  localparam logic [13:0] A_OUTSTANDING = 14'h0006;
  localparam logic [13:0] A_CTX_QP      = 14'h0008;
  localparam logic [13:0] A_CTX_DEST_QP = 14'h0009;
  localparam logic [13:0] A_CTX_PKEY    = 14'h000A;
  localparam logic [13:0] A_CTX_MSN     = 14'h000B;
  localparam logic [13:0] A_CTX_CMD     = 14'h000C;
  localparam logic [13:0] A_COUNTERS    = 14'h0010;  // 0x40 to 0x68
  localparam logic [13:0] A_QP_ENABLE   = 14'h0020;  // 0x80 to 0x9C
  localparam logic [13:0] A_QP_ERROR    = 14'h0028;  // 0xA0 to 0xBC

  logic               request_sync;
  logic               request_seen;
  logic               capture;
  logic               access_valid;
  logic               read_step;
  logic               cmd_wait;
  logic               access_write;
  logic [13:0]        access_address;
  logic [31:0]        access_data;
  logic               write_step;

  logic [4:0]         ecc_inject;
  logic [7:0]         ctx_qp;
  logic [23:0]        ctx_dest_qp;
  logic [15:0]        ctx_pkey;
  logic [23:0]        ctx_msn;
  logic [31:0]        error_word;
  logic [7:0]         enable_word_write;
  logic [31:0]        enable_word;
  logic [31:0]        counter_word;
  logic               idle;
  logic [31:0]        read_value;
  logic [7:0]         limit_clamped;

  logic [COUNTERS-1:0]  counter_event;
  logic [3:0]           corrected_event;
  logic [3:0]           uncorrectable_event;
  logic [31:0]          counter [COUNTERS];
  logic [31:0]          counter_step [COUNTERS];

  // HANDSHAKE
  rre_sync u_sync_request (
    .clk    (clk),
    .reset_n(handshake_reset_n),
    .d      (request_toggle),
    .q      (request_sync)
  );

  // A context command that a reg_clk reset aborted still runs to its end, so the next access waits for it.
  assign capture = (request_sync != request_seen) & ~cmd_valid;

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      request_seen    <= 1'b0;
      access_valid    <= 1'b0;
      read_step       <= 1'b0;
      cmd_wait        <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      access_valid <= capture;
      if (capture) begin
        request_seen <= request_sync;
      end
      read_step <= access_valid & ~write_step;
      if (access_valid & write_step) begin
        cmd_wait <= 1'b1;
      end else if (cmd_done) begin
        cmd_wait <= 1'b0;
      end
      if (read_step | (cmd_wait & cmd_done)) begin
        response_toggle <= request_seen;
      end
    end
  end

  // Fields from reg_clk flops, stable from the toggle to the acknowledge.
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_write_data;
    end
  end

  // a context command answers when done
  assign write_step = access_write & (access_address == A_CTX_CMD) & ((access_data == 32'd1) | (access_data == 32'd2));

  // CONTROL REGISTERS
  assign limit_clamped = (access_data > 32'd128) ? 8'd128 : ((access_data < 32'd9) ? 8'd9 : access_data[7:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable     <= 1'b0;
      tag_limit  <= 8'd128;
      ecc_inject <= 5'd0;
    end else begin
      if (access_valid & access_write & (access_address == A_CTRL)) begin
        enable <= access_data[0];
      end
      if (access_valid & access_write & (access_address == A_TAG_LIMIT)) begin
        tag_limit <= limit_clamped;
      end
      if (access_valid & access_write & (access_address == A_ECC_INJECT)) begin
        ecc_inject <= access_data[4:0];
      end else if (inject_done) begin
        ecc_inject[1:0] <= 2'b00;
      end
    end
  end

  assign inject_single = ecc_inject[0];
  assign inject_double = ecc_inject[1];
  assign inject_word   = ecc_inject[4:2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= access_valid & access_write & (access_address == A_QP_CLEAR);
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid & access_write & (access_address == A_QP_CLEAR)) begin
      clear_qp <= access_data[7:0];
    end
  end

  // CONTEXT ACCESS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctx_qp      <= 8'd0;
      ctx_dest_qp <= 24'd0;
      ctx_pkey    <= 16'd0;
      ctx_msn     <= 24'd0;
    end else begin
      if (access_valid & access_write & (access_address == A_CTX_QP)) begin
        ctx_qp <= access_data[7:0];
      end
      if (cmd_done & ~cmd_write) begin
        ctx_dest_qp <= cmd_read_data[23:0];
        ctx_pkey    <= cmd_read_data[39:24];
        ctx_msn     <= cmd_read_data[63:40];
      end else begin
        if (access_valid & access_write & (access_address == A_CTX_DEST_QP)) begin
          ctx_dest_qp <= access_data[23:0];
        end
        if (access_valid & access_write & (access_address == A_CTX_PKEY)) begin
          ctx_pkey <= access_data[15:0];
        end
        if (access_valid & access_write & (access_address == A_CTX_MSN)) begin
          ctx_msn <= access_data[23:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
    end else if (access_valid & write_step) begin
      cmd_valid <= 1'b1;
    end else if (cmd_done) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid & write_step) begin
      cmd_write      <= access_data[1];
      cmd_qp         <= ctx_qp;
      cmd_write_data <= {ctx_msn, ctx_pkey, ctx_dest_qp};
    end
  end

  // QUEUE PAIR ENABLES
  // Each word has its own clock gate, opened by a strobe flop one cycle after the decode.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_word_write <= 8'd0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        enable_word_write[n] <= access_valid & access_write & (access_address == (A_QP_ENABLE + 14'(n)));
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_enable_word
    logic        gated_clk;
    logic        gate_open;
    logic [31:0] word;

    assign gate_open = enable_word_write[n] | ~reset_n;

    rre_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (gate_open),
      .scan_en  (scan_en),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        word <= 32'd0;
      end else begin
        word <= access_data;
      end
    end

    assign qp_enable[32*n +: 32] = word;
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counter_event       <= '0;
      corrected_event     <= 4'd0;
      uncorrectable_event <= 4'd0;
    end else begin
      counter_event[0]    <= count_desc;
      counter_event[1]    <= count_desc_dropped;
      counter_event[2]    <= count_host_read;
      counter_event[3]    <= count_cpl_landed;
      counter_event[4]    <= count_cpl_discarded;
      counter_event[5]    <= count_packet;
      counter_event[6]    <= count_nak;
      counter_event[7]    <= count_stomp;
      counter_event[8]    <= count_drained;
      counter_event[9]    <= |count_corrected;
      counter_event[10]   <= |count_uncorrectable;
      corrected_event     <= count_corrected;
      uncorrectable_event <= count_uncorrectable;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    if (i == 9) begin : g_corrected
      assign counter_step[i] = 32'(corrected_event);
    end else if (i == 10) begin : g_uncorrectable
      assign counter_step[i] = 32'(uncorrectable_event);
    end else begin : g_single
      assign counter_step[i] = 32'd1;
    end

    assign clear = access_valid & access_write & (access_address == (A_COUNTERS + 14'(i)));

    // An event in the cycle of the clearing write is kept, so that none is lost.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        counter[i] <= 32'd0;
      end else if (clear) begin
        counter[i] <= counter_event[i] ? counter_step[i] : 32'd0;
      end else if (counter_event[i]) begin
        counter[i] <= counter[i] + counter_step[i];
      end
    end
  end

  // READ DATA
  // The error bits come from the far side of the block, so their word is taken one cycle ahead.
  always_ff @(posedge clk) begin
    error_word <= qp_error[32*access_address[2:0] +: 32];
  end

  assign enable_word  = qp_enable[32*access_address[2:0] +: 32];
  assign counter_word = counter[access_address[3:0]];
  assign idle         = ~intake_busy & ~segmenter_busy & (outstanding == 8'd0);

  always_comb begin
    read_value = 32'd0;
    case (access_address)
      A_ID:          read_value = ID_VALUE;
      A_CTRL:        read_value = {31'd0, enable};
      A_STATUS:      read_value = {30'd0, idle, quiet};
      A_TAG_LIMIT:   read_value = {24'd0, tag_limit};
      A_ECC_INJECT:  read_value = {27'd0, ecc_inject};
      A_OUTSTANDING: read_value = {24'd0, outstanding};
      A_CTX_QP:      read_value = {24'd0, ctx_qp};
      A_CTX_DEST_QP: read_value = {8'd0, ctx_dest_qp};
      A_CTX_PKEY:    read_value = {16'd0, ctx_pkey};
      A_CTX_MSN:     read_value = {8'd0, ctx_msn};
      default: begin
        if ((access_address >= A_COUNTERS) & (access_address < A_COUNTERS + 14'(COUNTERS))) begin
          read_value = counter_word;
        end else if (access_address[13:3] == A_QP_ENABLE[13:3]) begin
          read_value = enable_word;
        end else if (access_address[13:3] == A_QP_ERROR[13:3]) begin
          read_value = error_word;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_step) begin
      response_read_data <= read_value;
    end
  end

endmodule
