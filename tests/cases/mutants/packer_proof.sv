module packer_proof (
  input logic         clk,
  input logic         rst,
  input logic         advance,
  input logic         pk_valid,
  input logic [1:0]   pk_index,
  input logic         pk_cleared,
  input logic [15:0]  pk_header,
  input logic [7:0]   pk_drop,
  input logic [3:0]   pk_lane_valid,
  input logic [31:0]  pk_tag,
  input logic [255:0] pk_field,
  input logic [255:0] pk_other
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
    .pk_header     (pk_header),
    .pk_drop       (pk_drop),
    .pk_lane_valid (pk_lane_valid),
    .pk_tag        (pk_tag),
    .pk_field      (pk_field),
    .pk_other      (pk_other),
    .word_valid    (word_valid[0]),
    .word_data     (word_data[0]),
    .word_side     (word_side[0])
  );

  ftc_packer_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .advance       (advance),
    .pk_valid      (pk_valid),
    .pk_index      (pk_index),
    .pk_cleared    (pk_cleared),
    .pk_header     (pk_header),
    .pk_drop       (pk_drop),
    .pk_lane_valid (pk_lane_valid),
    .pk_tag        (pk_tag),
    .pk_field      (pk_field),
    .pk_other      (pk_other),
    .word_valid    (word_valid[1]),
    .word_data     (word_data[1]),
    .word_side     (word_side[1])
  );

  // The facts are assumed here because the facts proof shows them on the
  // original copy, and the control state of the two copies is asserted equal.
  `include "packer_environment.svh"

  `include "packer_facts.svh"

  // SAME CONTROL STATE
  // The reset value of one select bit differs in one mutant. It only matters
  // until the first advancing edge, which rewrites the select.
  logic [2:0] select_equal;
  logic [5:0] step_equal;
  logic       control_equal;

  for (genvar slot = 0; slot < 3; slot++) begin : same_select
    assign select_equal[slot] =
      u_original.select_high[slot] == u_mutant.select_high[slot] &&
      (slot == 2 || u_original.select_shift[slot] == u_mutant.select_shift[slot]) &&
      (u_original.select_low[slot] == u_mutant.select_low[slot]
`ifdef SELECT_RESET_MUTANT
       || (slot == 0 && u_mutant.select_low[0] == 5'b00001 && u_original.select_low[0] == 5'b00000 &&
           !compact_valid && u_original.ready_words == 2'd0)
`endif
      );
  end

  for (genvar step = 0; step < 6; step++) begin : same_step
    assign step_equal[step] = u_original.rotate_step[step].select == u_mutant.rotate_step[step].select;
  end

  assign control_equal =
    &select_equal &&
    &step_equal &&
    u_original.ready_words == u_mutant.ready_words &&
    u_original.fill == u_mutant.fill &&
    u_original.flit_cleared == u_mutant.flit_cleared &&
    u_original.compact_valid == u_mutant.compact_valid &&
    u_original.compact_data == u_mutant.compact_data &&
    u_original.compact_fill == u_mutant.compact_fill &&
    u_original.compact_spill == u_mutant.compact_spill &&
    u_original.compact_words == u_mutant.compact_words &&
    u_original.compact_count == u_mutant.compact_count &&
    u_original.compact_first == u_mutant.compact_first &&
    u_original.compact_last == u_mutant.compact_last &&
    u_original.compact_header == u_mutant.compact_header &&
    u_original.compact_cleared == u_mutant.compact_cleared &&
    u_original.compact_drop == u_mutant.compact_drop;

  // SAME SLOTS WHERE THEY CAN STILL LEAVE
  // Slots below ready_words hold finished words. The open word in slot
  // ready_words holds the record bytes below the accumulator position, and
  // the group that finishes it writes every other byte and every flag but
  // the start flag. The other slots are written before they leave.
  logic [5:0] position;
  logic [2:0] slot_live;
  logic [2:0] slot_same;

  assign position = compact_valid ? compact_fill : u_original.fill;

  for (genvar slot = 0; slot < 3; slot++) begin : same_slot
    logic [63:0] byte_same;

    assign slot_live[slot] = 2'(slot) < u_original.ready_words;

    for (genvar index = 0; index < 64; index++) begin : same_byte
      assign byte_same[index] =
        u_original.accumulator_slot[slot].data[8 * index +: 8] == u_mutant.accumulator_slot[slot].data[8 * index +: 8] ||
        !(slot_live[slot] || (2'(slot) == u_original.ready_words && 6'(index) < position));
    end

    assign slot_same[slot] =
      &byte_same &&
      (!slot_live[slot] || (
        u_original.accumulator_slot[slot].header == u_mutant.accumulator_slot[slot].header &&
        u_original.accumulator_slot[slot].count == u_mutant.accumulator_slot[slot].count &&
        u_original.accumulator_slot[slot].last == u_mutant.accumulator_slot[slot].last &&
        u_original.accumulator_slot[slot].cleared == u_mutant.accumulator_slot[slot].cleared &&
        u_original.accumulator_slot[slot].drop == u_mutant.accumulator_slot[slot].drop)) &&
      (!(slot_live[slot] || (2'(slot) == u_original.ready_words && position != 6'd0)) ||
        u_original.accumulator_slot[slot].start == u_mutant.accumulator_slot[slot].start);
  end

  // SAME WORDS TO THE FIFO
  logic same_words;

  assign same_words =
    word_valid[0] == word_valid[1] &&
    (!word_valid[0] || (word_data[0] == word_data[1] && word_side[0] == word_side[1]));

  proof_check u_check (
    .equal_start (1'b1),
    .environment (environment && (reset_cycles != 2'd3 || control_facts)),
    .ok          (reset_cycles != 2'd3 || (same_words && control_equal && &slot_same))
  );

endmodule
