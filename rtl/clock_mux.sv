// Scan clock select

module clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_mode;

  // The kit has no two-input multiplexer, so an AND-OR cell selects the
  // clock. scan_mode is static in each mode, so the select never switches
  // while either clock runs.
  assign functional_mode = ~scan_mode;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (scan_clk),
    .A2 (scan_mode),
    .B1 (clk),
    .B2 (functional_mode),
    .Y  (clk_out)
  );

endmodule
