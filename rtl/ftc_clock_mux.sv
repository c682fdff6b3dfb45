// Clock tree root that selects the scan clock in scan mode.
module ftc_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // The library has no 2:1 mux, so the root is an AND-OR cell with the
  // select and its complement. scan_mode is static in both modes, so the
  // cell never switches its select while a clock runs.
  logic func_select;

  INVx2_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_root (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
