module egress_proof (
  input logic         clk,
  input logic         rst,
  input logic         egr_ready,
  input logic         word_valid,
  input logic [511:0] word_data [2],
  input logic [31:0]  word_side [2]
);

  logic         egr_valid [2];
  logic [511:0] egr_data [2];
  logic [31:0]  egr_side [2];
  logic         advance [2];

  ftc_egress u_original (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .word_valid (word_valid),
    .word_data  (word_data[0]),
    .word_side  (word_side[0]),
    .egr_ready  (egr_ready),
    .egr_valid  (egr_valid[0]),
    .egr_data   (egr_data[0]),
    .egr_side   (egr_side[0]),
    .advance    (advance[0])
  );

`ifdef EGRESS_MUTANT
  ftc_egress_mutant u_other (
`else
  ftc_egress u_other (
`endif
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .word_valid (word_valid),
    .word_data  (word_data[1]),
    .word_side  (word_side[1]),
    .egr_ready  (egr_ready),
    .egr_valid  (egr_valid[1]),
    .egr_data   (egr_data[1]),
    .egr_side   (egr_side[1]),
    .advance    (advance[1])
  );

  // The two word streams agree only where a word is valid.
  logic environment;

  assign environment = !word_valid || (word_data[0] == word_data[1] && word_side[0] == word_side[1]);

  // SAME FIFO WHERE IT IS FILLED
  logic [3:0] entry_same;
  logic       reset_seen = 1'b0;
  logic       same_ports;

  for (genvar index = 0; index < 4; index++) begin : same_entry
    assign entry_same[index] = !u_original.filled[index] ||
      u_original.fifo_entry[index].stored == u_other.fifo_entry[index].stored;
  end

  always_ff @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  assign same_ports =
    u_original.filled == u_other.filled &&
    advance[0] == advance[1] &&
    egr_valid[0] == egr_valid[1] &&
    (!egr_valid[0] || (egr_data[0] == egr_data[1] && egr_side[0] == egr_side[1])) &&
    &entry_same;

  proof_check u_check (
    .equal_start (rst),
    .environment (environment),
    .ok          (!reset_seen || same_ports)
  );

endmodule
