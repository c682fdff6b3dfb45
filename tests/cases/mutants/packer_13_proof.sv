module packer_13_proof (
  input logic         clk,
  input logic         rst,
  input logic         advance,
  input logic         pk_valid,
  input logic [1:0]   pk_index,
  input logic         pk_cleared,
  input logic [15:0]  pk_header [2],
  input logic [7:0]   pk_drop,
  input logic [3:0]   pk_lane_valid,
  input logic [31:0]  pk_tag,
  input logic [255:0] pk_field [2],
  input logic [255:0] pk_other [2],
  input logic         flit_loss
);

  logic         word_valid [2];
  logic [511:0] word_data [2];
  logic [31:0]  word_side [2];

  ftc_packer u_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .advance       (advance),
    .pk_valid      (pk_valid),
    .pk_index      (pk_index),
    .pk_cleared    (pk_cleared),
    .pk_header     (pk_header[0]),
    .pk_drop       (pk_drop),
    .pk_lane_valid (pk_lane_valid),
    .pk_tag        (pk_tag),
    .pk_field      (pk_field[0]),
    .pk_other      (pk_other[0]),
    .flit_loss     (flit_loss),
    .word_valid    (word_valid[0]),
    .word_data     (word_data[0]),
    .word_side     (word_side[0])
  );

  ftc_packer u_other (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .advance       (advance),
    .pk_valid      (pk_valid),
    .pk_index      (pk_index),
    .pk_cleared    (pk_cleared),
    .pk_header     (pk_header[1]),
    .pk_drop       (pk_drop),
    .pk_lane_valid (pk_lane_valid),
    .pk_tag        (pk_tag),
    .pk_field      (pk_field[1]),
    .pk_other      (pk_other[1]),
    .flit_loss     (flit_loss),
    .word_valid    (word_valid[1]),
    .word_data     (word_data[1]),
    .word_side     (word_side[1])
  );

  // GROUPS AS THE DICTIONARY JOB SHOWS THEM
  logic [3:0] input_lane_same;
  logic       environment;

  for (genvar lane = 0; lane < 4; lane++) begin : input_lane
    assign input_lane_same[lane] = !(pk_valid && pk_lane_valid[lane]) || (
      pk_field[0][64 * lane +: 64] == pk_field[1][64 * lane +: 64] &&
      pk_other[0][64 * lane +: 64] == pk_other[1][64 * lane +: 64]);
  end

  assign environment = (!pk_valid || pk_header[0] == pk_header[1]) && &input_lane_same;

  // SAME STATE
  // The compact stage also loads in reset, from a group that is not valid.
  // Its data and header count only while it holds a group or a slot select
  // is set.
  logic       compact_used;
  logic       compact_same;
  logic [5:0] step_same;
  logic [2:0] select_same;
  logic [2:0] slot_same;
  logic       control_same;

  assign compact_used = u_original.compact_valid ||
    |u_original.select_low[0] || |u_original.select_low[1] || |u_original.select_low[2] ||
    |u_original.select_high[0] || |u_original.select_high[1] || |u_original.select_high[2];

  assign compact_same = !compact_used || (
    u_original.compact_data == u_other.compact_data &&
    u_original.compact_header == u_other.compact_header);

  for (genvar step = 0; step < 6; step++) begin : same_step
    assign step_same[step] = u_original.rotate_step[step].select == u_other.rotate_step[step].select;
  end

  for (genvar slot = 0; slot < 3; slot++) begin : same_slot
    assign select_same[slot] =
      u_original.select_low[slot] == u_other.select_low[slot] &&
      u_original.select_high[slot] == u_other.select_high[slot] &&
      (slot == 2 || u_original.select_shift[slot] == u_other.select_shift[slot]);
    assign slot_same[slot] =
      u_original.accumulator_slot[slot].data == u_other.accumulator_slot[slot].data &&
      u_original.accumulator_slot[slot].header == u_other.accumulator_slot[slot].header &&
      u_original.accumulator_slot[slot].start == u_other.accumulator_slot[slot].start &&
      u_original.accumulator_slot[slot].count == u_other.accumulator_slot[slot].count &&
      u_original.accumulator_slot[slot].last == u_other.accumulator_slot[slot].last &&
      u_original.accumulator_slot[slot].cleared == u_other.accumulator_slot[slot].cleared &&
      u_original.accumulator_slot[slot].drop == u_other.accumulator_slot[slot].drop &&
      u_original.accumulator_slot[slot].loss == u_other.accumulator_slot[slot].loss;
  end

  assign control_same =
    u_original.compact_valid == u_other.compact_valid &&
    u_original.flit_cleared == u_other.flit_cleared &&
    u_original.fill == u_other.fill &&
    u_original.ready_words == u_other.ready_words &&
    u_original.compact_fill == u_other.compact_fill &&
    u_original.compact_spill == u_other.compact_spill &&
    u_original.compact_words == u_other.compact_words &&
    u_original.compact_count == u_other.compact_count &&
    u_original.compact_first == u_other.compact_first &&
    u_original.compact_last == u_other.compact_last &&
    u_original.compact_cleared == u_other.compact_cleared &&
    u_original.compact_drop == u_other.compact_drop &&
    u_original.compact_loss == u_other.compact_loss &&
    &step_same &&
    &select_same;

  // SAME WORDS TO THE FIFO
  logic same_words;

  assign same_words =
    word_valid[0] == word_valid[1] &&
    word_data[0] == word_data[1] &&
    word_side[0] == word_side[1];

  // ONE STEP FROM ANY RELATED STATES
  // As in the dictionary job, one cycle from any pair of states that the
  // checks allow, with a check for each group of registers.
  logic related;

  assign related = control_same && compact_same && &slot_same;

  proof_check u_check_control (
    .equal_start (related),
    .environment (environment),
    .ok          (control_same)
  );

  proof_check u_check_compact (
    .equal_start (related),
    .environment (environment),
    .ok          (compact_same)
  );

  for (genvar slot = 0; slot < 3; slot++) begin : check_slot
    proof_check u_check (
      .equal_start (related),
      .environment (environment),
      .ok          (slot_same[slot])
    );
  end

  proof_check u_check_words (
    .equal_start (related),
    .environment (environment),
    .ok          (same_words)
  );

endmodule
