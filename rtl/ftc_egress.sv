// Four-word output FIFO with the valid/ready handshake and the core's advance signal.
module ftc_egress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [511:0] word_data,
  input  logic [31:0]  word_side,
  input  logic         egr_ready,
  output logic         egr_valid,
  output logic [511:0] egr_data,
  output logic [31:0]  egr_side,
  output logic         advance
);

  // ASSERTION ARMING
  // The checks start one cycle after the first reset edge, so that no check
  // sees the power-up state. Only the checks read these flags.
  logic reset_seen = 1'b0;
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    armed <= reset_seen;
  end

  // FIFO CONTROL

  // Entry 0 is the output register. The occupied entries form a thermometer
  // code, so entry 3 alone tells whether the FIFO is full.
  logic [3:0] filled;
  logic       pop;
  logic       push;
  logic [3:0] filled_after_pop;
  logic [3:0] push_target;
  logic [3:0] filled_next;
  logic       control_clock;

  assign pop = filled[0] & egr_ready;
  assign push = word_valid & ~rst;
  assign filled_after_pop = pop ? {1'b0, filled[3:1]} : filled;
  assign push_target = push ? (~filled_after_pop & {filled_after_pop[2:0], 1'b1}) : 4'd0;
  assign filled_next = filled_after_pop | push_target;

  ftc_clock_gate control_gate (
    .clk         (clk),
    .enable      (push | pop | rst),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  // Advance promises room for one push in the next cycle, whatever the
  // receiver does then.
  always_ff @(posedge control_clock) begin
    if (rst) begin
      filled <= 4'd0;
      advance <= 1'b1;
    end else begin
      filled <= filled_next;
      advance <= ~filled_next[3];
    end
  end

  assign egr_valid = filled[0];

  // ENTRIES

  logic [543:0] entry [4];                    // side-band above data

  for (genvar index = 0; index < 4; index++) begin : fifo_entry
    logic         entry_clock;
    logic         shift;
    logic [543:0] stored;

    assign shift = pop & filled_after_pop[index];

    ftc_clock_gate entry_gate (
      .clk         (clk),
      .enable      (push_target[index] | shift | rst),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    // The source does not depend on egr_ready. An entry whose successor is
    // empty can only be loaded by a push, and only the gate enable sees the pop.
    if (index < 3) begin : shifting
      always_ff @(posedge entry_clock)
        stored <= filled[index + 1] ? entry[index + 1] : {word_side, word_data};
    end else begin : tail
      always_ff @(posedge entry_clock)
        stored <= {word_side, word_data};
    end

    assign entry[index] = stored;
  end

  assign egr_data = entry[0][511:0];
  assign egr_side = entry[0][543:512];

  // ASSERTIONS

  push_when_full : assert property (@(posedge clk) disable iff (rst || !armed)
    push |-> !filled[3]);

  push_without_advance : assert property (@(posedge clk) disable iff (rst || !armed)
    push |-> advance);

  output_hold : assert property (@(posedge clk) disable iff (!armed)
    egr_valid && !egr_ready && !rst |=> egr_valid && $stable(egr_data) && $stable(egr_side));

endmodule
