module proof_check (
  input wire equal_start,
  input wire environment,
  input wire ok
);

  reg started = 1'b0;

  always @($global_clock)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (equal_start);
    assume (environment);
    if (started)
      assert (ok);
  end

endmodule
