// Latch-based clock gate with scan test enable.
module vcm_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  // The gate stays open during reset. A register behind it then also resets on its clock edge,
  // which a simulation that starts with the reset already low needs.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | ~rst_n),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
