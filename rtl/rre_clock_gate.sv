// Clock gate for register banks, open in scan shift and test mode.
module rre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic gated_clk
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
