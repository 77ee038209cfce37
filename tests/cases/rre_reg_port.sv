// Register port on reg_clk: takes an access, passes it to the clk domain and returns the acknowledge.
module rre_reg_port (
  input  logic        reg_clk,
  input  logic        handshake_reset_n,     // both domains out of reset, synchronized to reg_clk
  input  logic        core_reset_n,          // rst_n pin
  input  logic        port_reset_n,          // reg_rst_n pin

  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,          // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_write_data,
  input  logic        response_toggle,
  input  logic [31:0] response_read_data
);

  logic        req_q;
  logic        req_before;
  logic        we_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic        core_reset_sync;
  logic        core_reset_sync_q;
  logic        port_reset_sync;
  logic        port_reset_sync_q;
  logic        reset_asserted;
  logic        seen_low;
  logic        busy;
  logic        response_sync;
  logic        take;
  logic        done;

  // PORT INPUTS
  // The master holds the fields until reg_ack, so these flops stay stable while the toggle crosses.
  always_ff @(posedge reg_clk) begin
    req_q   <= reg_req;
    we_q    <= reg_we;
    addr_q  <= reg_addr[15:2];
    wdata_q <= reg_wdata;
  end

  assign request_write      = we_q;
  assign request_address    = addr_q;
  assign request_write_data = wdata_q;

  // RESPONSE CROSSING
  rre_sync u_sync_response (
    .clk    (reg_clk),
    .reset_n(handshake_reset_n),
    .d      (response_toggle),
    .q      (response_sync)
  );

  // RESET ASSERTIONS
  // Each reset pin has a synchronizer of its own, because a reset can be asserted again while the
  // handshake reset is still being released, and that reset never shows in it.
  rre_sync u_sync_core_reset (
    .clk    (reg_clk),
    .reset_n(1'b1),
    .d      (core_reset_n),
    .q      (core_reset_sync)
  );

  rre_sync u_sync_port_reset (
    .clk    (reg_clk),
    .reset_n(1'b1),
    .d      (port_reset_n),
    .q      (port_reset_sync)
  );

  always_ff @(posedge reg_clk) begin
    core_reset_sync_q <= core_reset_sync;
    port_reset_sync_q <= port_reset_sync;
  end

  assign reset_asserted = (core_reset_sync_q & ~core_reset_sync) | (port_reset_sync_q & ~port_reset_sync);

  // HANDSHAKE
  assign take = req_q & seen_low & ~busy & handshake_reset_n;
  assign done = busy & (response_sync == request_toggle);

  // An access in flight at a reset is dropped, so reg_req must be seen low after the reset is asserted,
  // inside the reset or after it. The assertion is known two edges late, at which point the flag restarts
  // from the two samples of reg_req taken since.
  always_ff @(posedge reg_clk) begin
    req_before <= req_q;
    if (reset_asserted) begin
      seen_low <= ~req_q | ~req_before;
    end else if (take) begin
      seen_low <= 1'b0;
    end else if (!req_q) begin
      seen_low <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!handshake_reset_n) begin
      request_toggle <= 1'b0;
      reg_ack        <= 1'b0;
    end else begin
      reg_ack <= done;
      if (take) begin
        request_toggle <= ~request_toggle;
        busy           <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // READ DATA
  always_ff @(posedge reg_clk) begin
    if (done) begin
      reg_rdata <= response_read_data;
    end
  end

endmodule
