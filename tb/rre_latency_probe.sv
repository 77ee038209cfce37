// Largest staging-read-to-port delay of any payload byte, read from the release's own latency bookkeeping.
module rre_latency_probe (
  input logic        clk,
  input logic        reset_n,
  input logic        rsp_tvalid,
  input logic        out_fresh,
  input logic [63:0] out_payload,
  input int unsigned out_age [64]
);

  longint unsigned bytes_measured = 0;
  int unsigned     largest_age = 0;
  int unsigned     largest_lane = 0;
  longint unsigned bytes_by_age [16];   // the last entry counts 15 cycles and more
  string           spread = "";

  initial begin
    foreach (bytes_by_age[age])
      bytes_by_age[age] = 0;
  end

  // The same beats and lanes that the release's assertion checks
  always @(posedge clk) begin
    if (reset_n && rsp_tvalid && out_fresh) begin
      for (int j = 0; j < 64; j++) begin
        if (out_payload[j]) begin
          bytes_measured++;
          bytes_by_age[out_age[j] < 15 ? out_age[j] : 15]++;
          if (out_age[j] > largest_age) begin
            largest_age  = out_age[j];
            largest_lane = j;
          end
        end
      end
    end
  end

  final begin
    $display("FIGURE staging_to_port_cycles %0d", largest_age);
    $display("FIGURE staging_to_port_bytes %0d", bytes_measured);
    foreach (bytes_by_age[age])
      if (bytes_by_age[age] != 0)
        spread = {spread, $sformatf(" %0d:%0d", age, bytes_by_age[age])};
    $display("latency probe: bytes by cycles%s, largest first seen on byte lane %0d", spread, largest_lane);
  end

endmodule

bind rre_release rre_latency_probe u_latency_probe (
  .clk        (clk),
  .reset_n    (reset_n),
  .rsp_tvalid (rsp_tvalid),
  .out_fresh  (out_fresh),
  .out_payload(out_payload),
  .out_age    (out_age)
);
