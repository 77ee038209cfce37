// Behavioural model of the kit's fakeram_256x64 single-port memory.
module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [64-1:0] mem [0:(1<<8)-1];

  // A cycle without ce_in leaves the output undefined, as in the kit's model,
  // so that no design can count on the last read being held.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
