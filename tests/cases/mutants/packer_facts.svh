  // CONTROL FACTS
  // These hold in every state that the group order reaches after a reset,
  // and mirror the packer's own occupancy assertions.
  logic [1:0] write_base;
  logic       emit;
  logic [5:0] compact_fill;
  logic       compact_valid;
  logic       compact_spill;
  logic [1:0] compact_words;
  logic [2:0] select_facts;
  logic [5:0] rotate_facts;
  logic       control_facts;

  assign write_base = u_original.write_base;
  assign emit = u_original.emit;
  assign compact_fill = u_original.compact_fill;
  assign compact_valid = u_original.compact_valid;
  assign compact_spill = u_original.compact_spill;
  assign compact_words = u_original.compact_words;

  for (genvar slot = 0; slot < 3; slot++) begin : slot_facts
    assign select_facts[slot] =
      u_original.select_low[slot] == {5{compact_valid && write_base == 2'(slot)}} &&
      u_original.select_high[slot] == {5{compact_valid && compact_spill && write_base + 2'd1 == 2'(slot)}} &&
      (slot == 2 || u_original.select_shift[slot] == {5{emit}});
  end

  // select copies of 9, 9, 10, 11, 13 and 16 slices
  for (genvar step = 0; step < 6; step++) begin : step_facts
    localparam int SLICES = step < 2 ? 9 : step == 2 ? 10 : step == 3 ? 11 : step == 4 ? 13 : 16;

    assign rotate_facts[step] = !compact_valid || u_original.rotate_step[step].select == {SLICES{compact_fill[step]}};
  end

  assign control_facts =
    &select_facts &&
    &rotate_facts &&
    u_original.ready_words <= 2'd2 &&
    (!compact_valid || 3'(write_base) + 3'(compact_spill) <= 3'd2) &&
    (!compact_valid || write_base != 2'd2 || compact_fill <= 6'd37) &&
    u_original.fill[1:0] == 2'd0 &&
    compact_fill[1:0] == 2'd0 &&
    (!compact_valid || compact_words == 2'd0 || (compact_spill && compact_words == 2'd1) || u_original.fill == 6'd0) &&
    (!compact_valid || compact_words != 2'd2 || compact_spill) &&
    (!compact_valid || !compact_spill || compact_words != 2'd0) &&
    (!in_flit || u_original.fill != 6'd0 || !compact_valid || !u_original.compact_last);
