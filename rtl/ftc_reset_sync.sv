// Reset synchronizer from an asynchronous active-low pin to a synchronous active-high reset.
module ftc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  // The pin is sampled like any asynchronous input, so both edges of the
  // reset take three clock edges to reach rst.
  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst = stage3;

endmodule
