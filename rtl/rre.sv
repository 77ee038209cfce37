// Responder read engine: READ requests in, host reads out, completions in, READ responses out.
module rre #(
  parameter int TAGS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         hrd_valid,
  input  logic         hrd_ready,
  output logic [6:0]   hrd_tag,
  output logic [63:0]  hrd_addr,
  output logic [3:0]   hrd_beats,

  input  logic         cpl_tvalid,
  output logic         cpl_tready,
  input  logic [511:0] cpl_tdata,
  input  logic [7:0]   cpl_tuser,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         cpl_tlast,          // accepted and not used
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         rsp_tvalid,
  input  logic         rsp_tready,
  output logic [511:0] rsp_tdata,
  output logic [63:0]  rsp_tkeep,
  output logic         rsp_tlast,
  output logic         rsp_stomp,

  output logic         err_valid,
  output logic [7:0]   err_qp,
  output logic [1:0]   err_cause,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,            // stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS
  logic         reset_n;
  logic         handshake_raw_n;
  logic         handshake_reset_n;
  logic         reg_handshake_reset_n;

  // intake and segmenter
  logic         desc_ready_q;
  logic         request_valid;
  logic [127:0] request_data;
  logic [1:0]   request_epoch;
  logic         request_pop;
  logic         intake_busy;
  logic         segmenter_busy;
  logic         quiet;
  logic [7:0]   outstanding;
  logic         hrd_valid_q;

  // tag table and tag state
  logic         issue_valid;
  logic [6:0]   issue_tag;
  logic [3:0]   issue_lines;
  logic         issue_last;
  logic         tag_freed;
  logic         tt_write_enable;
  logic [6:0]   tt_write_tag;
  logic [63:0]  tt_write_data;
  logic         tt_read_enable;
  logic [6:0]   tt_read_tag;
  logic [63:0]  tt_read_data;
  logic [6:0]   lookup_tag;
  logic         lookup_live;
  logic [3:0]   lookup_landed;
  logic [3:0]   lookup_expected;
  logic         land_valid;
  logic [6:0]   land_tag;
  logic [3:0]   land_count;
  logic         land_done;
  logic         land_poison;
  logic         head_ready;
  logic [6:0]   head_tag;
  logic [3:0]   head_tags;
  logic         head_poison;
  logic         head_free;

  // ingress and staging
  logic         cpl_tready_q;
  logic         wr_valid;
  logic [9:0]   wr_line;
  logic [511:0] wr_data;
  logic [63:0]  wr_check;
  logic         wr_ready;
  logic         rd_advance;
  logic         rd_valid;
  logic [9:0]   rd_line;
  logic [511:0] rd_data;
  logic [63:0]  rd_check;

  // release and context
  logic         rsp_tvalid_q;
  logic         err_valid_q;
  logic         access_valid;
  logic         cmd_write_issue;
  logic         access_write;
  logic [7:0]   access_qp;
  logic [63:0]  access_write_data;
  logic [63:0]  access_read_data;
  logic [7:0]   context_lookup_qp;
  logic         context_lookup_error;
  logic [1:0]   context_lookup_epoch;
  logic         poison_error_valid;
  logic [7:0]   poison_error_qp;
  logic         ecc_error_valid;
  logic [7:0]   ecc_error_qp;
  logic [511:0] qp_epoch;
  logic [255:0] qp_error;

  // registers
  logic         request_toggle;
  logic         request_write;
  logic [15:2]  request_address;
  logic [31:0]  request_write_data;
  logic         response_toggle;
  logic [31:0]  response_read_data;
  logic         reg_ack_q;
  logic         enable;
  logic [7:0]   tag_limit;
  logic [255:0] qp_enable;
  logic         inject_single;
  logic         inject_double;
  logic [2:0]   inject_word;
  logic         inject_done;
  logic         clear_valid;
  logic [7:0]   clear_qp;
  logic         cmd_valid;
  logic         cmd_write;
  logic [7:0]   cmd_qp;
  logic [63:0]  cmd_write_data;
  logic         cmd_done;
  logic [63:0]  cmd_read_data;

  // counter events
  logic         count_desc;
  logic         count_desc_dropped;
  logic         count_host_read;
  logic         count_cpl_landed;
  logic         count_cpl_discarded;
  logic         count_packet;
  logic         count_nak;
  logic         count_stomp;
  logic         count_drained;
  logic [3:0]   count_corrected;
  logic [3:0]   count_uncorrectable;

  // RESET SYNCHRONIZERS
  rre_reset_sync u_rst_sync_core (
    .clk          (clk),
    .async_reset_n(rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (reset_n)
  );

  // The two halves of the register handshake stay in reset while either domain is.
  assign handshake_raw_n = rst_n & reg_rst_n;

  rre_reset_sync u_rst_sync_handshake_clk (
    .clk          (clk),
    .async_reset_n(handshake_raw_n),
    .test_mode    (test_mode),
    .sync_reset_n (handshake_reset_n)
  );

  rre_reset_sync u_rst_sync_handshake_reg (
    .clk          (reg_clk),
    .async_reset_n(handshake_raw_n),
    .test_mode    (test_mode),
    .sync_reset_n (reg_handshake_reset_n)
  );

  // HANDSHAKE OUTPUTS
  // Forced low by the raw reset ahead of the port, so no transfer completes in the cycle of its assertion.
  assign desc_ready = desc_ready_q & rst_n;
  assign cpl_tready = cpl_tready_q & rst_n;
  assign hrd_valid  = hrd_valid_q & rst_n;
  assign rsp_tvalid = rsp_tvalid_q & rst_n;
  assign err_valid  = err_valid_q & rst_n;
  assign reg_ack    = reg_ack_q & reg_rst_n & rst_n;

  // Driven by the scan chains after stitching.
  assign scan_out = 16'd0;

  // INTAKE
  rre_intake u_intake (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready_q),
    .desc_data         (desc_data),
    .enable            (enable),
    .qp_enable         (qp_enable),
    .qp_epoch          (qp_epoch),
    .request_valid     (request_valid),
    .request_data      (request_data),
    .request_epoch     (request_epoch),
    .request_pop       (request_pop),
    .busy              (intake_busy),
    .count_desc        (count_desc),
    .count_desc_dropped(count_desc_dropped)
  );

  // SEGMENTER
  rre_segmenter #(
    .TAGS(TAGS)
  ) u_segmenter (
    .clk            (clk),
    .reset_n        (reset_n),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_epoch  (request_epoch),
    .request_pop    (request_pop),
    .tag_limit      (tag_limit),
    .tag_freed      (tag_freed),
    .issue_valid    (issue_valid),
    .issue_tag      (issue_tag),
    .issue_lines    (issue_lines),
    .issue_last     (issue_last),
    .tt_write_enable(tt_write_enable),
    .tt_write_tag   (tt_write_tag),
    .tt_write_data  (tt_write_data),
    .hrd_valid      (hrd_valid_q),
    .hrd_ready      (hrd_ready),
    .hrd_tag        (hrd_tag),
    .hrd_addr       (hrd_addr),
    .hrd_beats      (hrd_beats),
    .quiet          (quiet),
    .busy           (segmenter_busy),
    .outstanding    (outstanding),
    .count_host_read(count_host_read)
  );

  // TAG TABLE
  rre_rf_128x64 u_tag_table (
    .clk          (clk),
    .read_enable  (tt_read_enable),
    .read_address (tt_read_tag),
    .read_data    (tt_read_data),
    .write_enable (tt_write_enable),
    .write_address(tt_write_tag),
    .write_data   (tt_write_data)
  );

  // TAG STATE
  rre_tag_state #(
    .TAGS(TAGS)
  ) u_tag_state (
    .clk            (clk),
    .reset_n        (reset_n),
    .issue_valid    (issue_valid),
    .issue_tag      (issue_tag),
    .issue_lines    (issue_lines),
    .issue_last     (issue_last),
    .lookup_tag     (lookup_tag),
    .lookup_live    (lookup_live),
    .lookup_landed  (lookup_landed),
    .lookup_expected(lookup_expected),
    .land_valid     (land_valid),
    .land_tag       (land_tag),
    .land_count     (land_count),
    .land_done      (land_done),
    .land_poison    (land_poison),
    .head_ready     (head_ready),
    .head_tag       (head_tag),
    .head_tags      (head_tags),
    .head_poison    (head_poison),
    .head_free      (head_free),
    .tag_freed      (tag_freed)
  );

  // INGRESS
  rre_ingress u_ingress (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .cpl_tvalid         (cpl_tvalid),
    .cpl_tready         (cpl_tready_q),
    .cpl_tdata          (cpl_tdata),
    .cpl_tuser          (cpl_tuser),
    .quiet              (quiet),
    .lookup_tag         (lookup_tag),
    .lookup_live        (lookup_live),
    .lookup_landed      (lookup_landed),
    .lookup_expected    (lookup_expected),
    .land_valid         (land_valid),
    .land_tag           (land_tag),
    .land_count         (land_count),
    .land_done          (land_done),
    .land_poison        (land_poison),
    .wr_valid           (wr_valid),
    .wr_line            (wr_line),
    .wr_data            (wr_data),
    .wr_check           (wr_check),
    .wr_ready           (wr_ready),
    .inject_single      (inject_single),
    .inject_double      (inject_double),
    .inject_word        (inject_word),
    .inject_done        (inject_done),
    .count_cpl_landed   (count_cpl_landed),
    .count_cpl_discarded(count_cpl_discarded)
  );

  // STAGING
  rre_staging u_staging (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .wr_valid  (wr_valid),
    .wr_line   (wr_line),
    .wr_data   (wr_data),
    .wr_check  (wr_check),
    .wr_ready  (wr_ready),
    .rd_advance(rd_advance),
    .rd_valid  (rd_valid),
    .rd_line   (rd_line),
    .rd_data   (rd_data),
    .rd_check  (rd_check)
  );

  // RELEASE
  rre_release #(
    .TAGS(TAGS)
  ) u_release (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .head_ready           (head_ready),
    .head_tag             (head_tag),
    .head_tags            (head_tags),
    .head_poison          (head_poison),
    .head_free            (head_free),
    .tt_read_enable       (tt_read_enable),
    .tt_read_tag          (tt_read_tag),
    .tt_read_data         (tt_read_data),
    .rd_advance           (rd_advance),
    .rd_valid             (rd_valid),
    .rd_line              (rd_line),
    .rd_data              (rd_data),
    .rd_check             (rd_check),
    .ctx_access_valid     (access_valid),
    .ctx_cmd_write        (cmd_write_issue),
    .ctx_cmd_qp           (cmd_qp),
    .ctx_cmd_write_data   (cmd_write_data),
    .ctx_access_write     (access_write),
    .ctx_access_qp        (access_qp),
    .ctx_access_write_data(access_write_data),
    .ctx_access_read_data (access_read_data),
    .ctx_lookup_qp        (context_lookup_qp),
    .ctx_lookup_error     (context_lookup_error),
    .ctx_lookup_epoch     (context_lookup_epoch),
    .poison_error_valid   (poison_error_valid),
    .poison_error_qp      (poison_error_qp),
    .ecc_error_valid      (ecc_error_valid),
    .ecc_error_qp         (ecc_error_qp),
    .rsp_tvalid           (rsp_tvalid_q),
    .rsp_tready           (rsp_tready),
    .rsp_tdata            (rsp_tdata),
    .rsp_tkeep            (rsp_tkeep),
    .rsp_tlast            (rsp_tlast),
    .rsp_stomp            (rsp_stomp),
    .err_valid            (err_valid_q),
    .err_qp               (err_qp),
    .err_cause            (err_cause),
    .count_packet         (count_packet),
    .count_nak            (count_nak),
    .count_stomp          (count_stomp),
    .count_drained        (count_drained),
    .count_corrected      (count_corrected),
    .count_uncorrectable  (count_uncorrectable)
  );

  // CONTEXT
  rre_context u_context (
    .clk               (clk),
    .reset_n           (reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_qp         (access_qp),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .lookup_qp         (context_lookup_qp),
    .lookup_error      (context_lookup_error),
    .lookup_epoch      (context_lookup_epoch),
    .poison_error_valid(poison_error_valid),
    .poison_error_qp   (poison_error_qp),
    .ecc_error_valid   (ecc_error_valid),
    .ecc_error_qp      (ecc_error_qp),
    .clear_valid       (clear_valid),
    .clear_qp          (clear_qp),
    .cmd_valid         (cmd_valid),
    .cmd_write         (cmd_write),
    .cmd_qp            (cmd_qp),
    .cmd_write_data    (cmd_write_data),
    .cmd_write_issue   (cmd_write_issue),
    .cmd_done          (cmd_done),
    .cmd_read_data     (cmd_read_data),
    .qp_epoch          (qp_epoch),
    .qp_error          (qp_error)
  );

  // REGISTERS
  rre_regs u_regs (
    .clk                (clk),
    .reset_n            (reset_n),
    .handshake_reset_n  (handshake_reset_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .response_toggle    (response_toggle),
    .response_read_data (response_read_data),
    .enable             (enable),
    .tag_limit          (tag_limit),
    .qp_enable          (qp_enable),
    .inject_single      (inject_single),
    .inject_double      (inject_double),
    .inject_word        (inject_word),
    .inject_done        (inject_done),
    .clear_valid        (clear_valid),
    .clear_qp           (clear_qp),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_qp             (cmd_qp),
    .cmd_write_data     (cmd_write_data),
    .cmd_done           (cmd_done),
    .cmd_read_data      (cmd_read_data),
    .qp_error           (qp_error),
    .quiet              (quiet),
    .intake_busy        (intake_busy),
    .segmenter_busy     (segmenter_busy),
    .outstanding        (outstanding),
    .count_desc         (count_desc),
    .count_desc_dropped (count_desc_dropped),
    .count_host_read    (count_host_read),
    .count_cpl_landed   (count_cpl_landed),
    .count_cpl_discarded(count_cpl_discarded),
    .count_packet       (count_packet),
    .count_nak          (count_nak),
    .count_stomp        (count_stomp),
    .count_drained      (count_drained),
    .count_corrected    (count_corrected),
    .count_uncorrectable(count_uncorrectable)
  );

  rre_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .handshake_reset_n (reg_handshake_reset_n),
    .core_reset_n      (rst_n),
    .port_reset_n      (reg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack_q),
    .reg_rdata         (reg_rdata),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .response_toggle   (response_toggle),
    .response_read_data(response_read_data)
  );

endmodule
