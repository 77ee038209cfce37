// Register port on reg_clk: takes an access, passes it to the clk domain and returns the acknowledge.
module rre_reg_port (
  input  logic        reg_clk,
  input  logic        handshake_reset_n,     // both domains out of reset, synchronized to reg_clk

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
  logic [1:0]  req_history;
  logic        we_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;
  logic        in_reset_q;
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

  // HANDSHAKE
  assign take = req_q & seen_low & ~busy;
  assign done = busy & (response_sync == request_toggle);

  always_ff @(posedge reg_clk) begin
    in_reset_q  <= ~handshake_reset_n;
    req_history <= {req_history[0], req_q};
  end

  // An access in flight at a reset is dropped, so reg_req must be seen low again. The flag is held clear
  // while the handshake reset is low, because a second reset can start while the first is still being
  // synchronized. Once out of reset, reg_req counts as seen low if it was low at the last reg_clk edge
  // inside the reset (three edges back), so that a request raised as the reset pin ends is taken.
  always_ff @(posedge reg_clk) begin
    if (!handshake_reset_n || take) begin
      seen_low <= 1'b0;
    end else if (!req_q || (in_reset_q && !req_history[1])) begin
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
