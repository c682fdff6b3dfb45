// Packs the slot encodings of each flit into byte-aligned trace words.
module ftc_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         pk_valid,
  input  logic [1:0]   pk_index,
  input  logic         pk_cleared,
  input  logic [15:0]  pk_header,
  input  logic [7:0]   pk_drop,
  input  logic [3:0]   pk_lane_valid,
  input  logic [31:0]  pk_tag,
  input  logic [255:0] pk_field,
  input  logic [255:0] pk_other,
  output logic         word_valid,
  output logic [511:0] word_data,
  output logic [31:0]  word_side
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

  // LANE ENCODINGS

  logic [135:0] encoding [4];                 // tag, literal, other bytes
  logic [3:0]   lane_miss;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_miss[lane] = pk_lane_valid[lane] & ~pk_tag[8 * lane + 4];
      if (!pk_lane_valid[lane])
        encoding[lane] = '0;
      else if (!lane_miss[lane])
        encoding[lane] = {64'd0, pk_other[64 * lane +: 64], pk_tag[8 * lane +: 8]};
      else
        encoding[lane] = {pk_other[64 * lane +: 64], pk_field[64 * lane +: 64], pk_tag[8 * lane +: 8]};
    end
  end

  // LANE OFFSETS

  // A lane starts at 9 bytes per valid lane before it plus 8 per miss before
  // it, so each lane has at most ten possible offsets.
  logic [1:0] valid_before [4];
  logic [1:0] miss_before [4];
  logic [2:0] valid_total;
  logic [2:0] miss_total;
  logic [6:0] group_bytes;

  assign valid_before[0] = 2'd0;
  assign valid_before[1] = 2'(pk_lane_valid[0]);
  assign valid_before[2] = 2'(pk_lane_valid[0]) + 2'(pk_lane_valid[1]);
  assign valid_before[3] = 2'(pk_lane_valid[0]) + 2'(pk_lane_valid[1]) + 2'(pk_lane_valid[2]);
  assign miss_before[0] = 2'd0;
  assign miss_before[1] = 2'(lane_miss[0]);
  assign miss_before[2] = 2'(lane_miss[0]) + 2'(lane_miss[1]);
  assign miss_before[3] = 2'(lane_miss[0]) + 2'(lane_miss[1]) + 2'(lane_miss[2]);

  assign valid_total = 3'(valid_before[3]) + 3'(pk_lane_valid[3]);
  assign miss_total = 3'(miss_before[3]) + 3'(lane_miss[3]);

  // 9 bytes per valid lane and 8 per miss, packed as 8 (valid + misses) +
  // valid because at most four lanes are valid
  assign group_bytes = {4'(valid_total) + 4'(miss_total), valid_total};

  // COMPACTION

  logic [543:0] compacted;

  always_comb begin
    compacted = '0;
    for (int lane = 0; lane < 4; lane++)
      for (int valids = 0; valids <= lane; valids++)
        for (int misses = 0; misses <= valids; misses++)
          if (valid_before[lane] == 2'(valids) && miss_before[lane] == 2'(misses))
            compacted = compacted | (544'(encoding[lane]) << (72 * valids + 64 * misses));
  end

  // FLIT MARKS

  logic       group_first;
  logic       group_last;
  logic       flit_cleared;
  logic       cleared_mark;
  logic [5:0] drop_mark;

  assign group_first = pk_index == 2'd0;
  assign group_last = pk_index == 2'd3;
  assign cleared_mark = group_first ? pk_cleared : flit_cleared;
  assign drop_mark = pk_drop[7:6] != 2'd0 ? 6'd63 : pk_drop[5:0];

  // WORD POSITION

  // The fill is the record position modulo 64 at the start of this group. It
  // is kept a stage ahead of the accumulator so that the rotation, the spill
  // and the slot selects there all come straight from registers. It returns to
  // 0 after group 3, so every record starts a new word.
  logic [5:0] fill;
  logic [7:0] end_byte;
  logic       spill;
  logic [1:0] words_done;
  logic [6:0] last_count;

  assign end_byte = {2'd0, fill} + {1'b0, group_bytes};
  assign spill = end_byte > 8'd64;
  assign last_count = end_byte[5:0] == 6'd0 ? 7'd64 : {1'b0, end_byte[5:0]};

  always_comb begin
    if (group_last)
      words_done = spill ? 2'd2 : 2'd1;
    else if (end_byte >= 8'd128)
      words_done = 2'd2;
    else if (end_byte >= 8'd64)
      words_done = 2'd1;
    else
      words_done = 2'd0;
  end

  // COMPACT STAGE

  logic         compact_control_clock;
  logic         compact_data_clock;
  logic         compact_valid;
  logic [543:0] compact_data;
  logic [5:0]   compact_fill;
  logic         compact_spill;
  logic [1:0]   compact_words;
  logic [6:0]   compact_count;
  logic         compact_first;
  logic         compact_last;
  logic [15:0]  compact_header;
  logic         compact_cleared;
  logic [5:0]   compact_drop;

  ftc_clock_gate compact_control_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gclk        (compact_control_clock)
  );

  always_ff @(posedge compact_control_clock) begin
    if (rst) begin
      compact_valid <= 1'b0;
      flit_cleared <= 1'b0;
      fill <= 6'd0;
    end else begin
      compact_valid <= pk_valid;
      if (pk_valid) begin
        flit_cleared <= cleared_mark;
        fill <= group_last ? 6'd0 : end_byte[5:0];
      end
    end
  end

  ftc_clock_gate compact_data_gate (
    .clk         (clk),
    .enable      ((advance & pk_valid) | rst),
    .test_enable (scan_en),
    .gclk        (compact_data_clock)
  );

  always_ff @(posedge compact_data_clock) begin
    compact_data <= compacted;
    compact_fill <= fill;
    compact_spill <= spill;
    compact_words <= words_done;
    compact_count <= group_last ? last_count : 7'd64;
    compact_first <= group_first;
    compact_last <= group_last;
    compact_header <= pk_header;
    compact_cleared <= group_last & cleared_mark;
    compact_drop <= group_last ? drop_mark : 6'd0;
  end

  // ROTATION

  // Six steps move the compacted bytes up by 1, 2, 4, 8, 16 and 32 bytes where
  // the fill has that bit set. Each step stores its bit once per 8-byte slice
  // that the data can reach, so that no register drives a whole step.
  logic [1023:0] rotated;
  logic [63:0]   keep_byte;

  for (genvar step = 0; step < 6; step++) begin : rotate_step
    localparam int SHIFT = 1 << step;
    localparam int REACH = 66 + 2 * SHIFT;      // highest byte that can be set
    localparam int SLICES = REACH / 8 < 16 ? REACH / 8 + 1 : 16;

    logic [SLICES-1:0] select;                  // fill bit, one copy per slice
    logic [1023:0]     source;
    logic [1023:0]     moved;

    if (step == 0) begin : first
      assign source = 1024'(compact_data);
    end else begin : later
      assign source = rotate_step[step - 1].moved;
    end

    always_ff @(posedge compact_data_clock)
      select <= {SLICES{fill[step]}};

    always_comb begin
      moved = source;
      for (int index = 0; index < 8 * SLICES; index++)
        if (select[index / 8])
          moved[8 * index +: 8] = index >= SHIFT ? source[8 * (index - SHIFT) +: 8] : 8'd0;
    end
  end

  assign rotated = rotate_step[5].moved;

  always_comb begin
    for (int index = 0; index < 64; index++)
      keep_byte[index] = 6'(index) < compact_fill;
  end

  // ACCUMULATOR

  // Slot 0 is the head. Slots below ready_words hold finished words, and slot
  // ready_words holds the open word of the current record.
  localparam int WORD_SLICES = 4;

  logic [511:0] slot_data [3];
  logic [15:0]  slot_header [3];
  logic         slot_start [3];
  logic [6:0]   slot_count [3];
  logic         slot_end [3];
  logic         slot_cleared [3];
  logic [5:0]   slot_drop [3];
  logic [1:0]   ready_words;
  logic         emit;
  logic [1:0]   write_base;
  logic [1:0]   ready_next;
  logic         emit_next;
  logic [1:0]   base_next;
  logic         accumulator_control_clock;

  assign emit = ready_words != 2'd0;
  assign write_base = ready_words - 2'(emit);
  assign ready_next = write_base + (compact_valid ? compact_words : 2'd0);
  assign emit_next = ready_next != 2'd0;
  assign base_next = ready_next - 2'(emit_next);

  // The slot selects are registered a cycle early from the next state, with a
  // copy for each 16-byte slice of a slot and one for its side-band and gate.
  // Each copy equals the select that the stored state implies, also through a
  // stall.
  localparam int CONTROL = WORD_SLICES;

  logic [WORD_SLICES:0] select_low [3];
  logic [WORD_SLICES:0] select_high [3];
  logic [WORD_SLICES:0] select_shift [2];

  ftc_clock_gate accumulator_control_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gclk        (accumulator_control_clock)
  );

  always_ff @(posedge accumulator_control_clock) begin
    if (rst) begin
      ready_words <= 2'd0;
      for (int slot = 0; slot < 3; slot++) begin
        select_low[slot] <= '0;
        select_high[slot] <= '0;
      end
      for (int slot = 0; slot < 2; slot++)
        select_shift[slot] <= '0;
    end else begin
      ready_words <= ready_next;
      for (int slot = 0; slot < 3; slot++) begin
        select_low[slot] <= {WORD_SLICES+1{pk_valid && base_next == 2'(slot)}};
        select_high[slot] <= {WORD_SLICES+1{pk_valid && spill && base_next + 2'd1 == 2'(slot)}};
      end
      for (int slot = 0; slot < 2; slot++)
        select_shift[slot] <= {WORD_SLICES+1{emit_next}};
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : accumulator_slot
    localparam int SOURCE = slot < 2 ? slot + 1 : slot;

    logic                   slot_clock;
    logic [WORD_SLICES:0]   write_low;
    logic [WORD_SLICES:0]   write_high;
    logic [WORD_SLICES:0]   shift;
    logic [511:0]           next_data;
    logic [15:0]            source_header;
    logic                   source_start;
    logic [6:0]             source_count;
    logic                   source_end;
    logic                   source_cleared;
    logic [5:0]             source_drop;
    logic [511:0]           data;
    logic [15:0]            header;
    logic                   start;
    logic [6:0]             count;
    logic                   last;
    logic                   cleared;
    logic [5:0]             drop;

    assign write_low = select_low[slot];
    assign write_high = select_high[slot];

    if (slot < 2) begin : moving
      assign shift = select_shift[slot];
    end else begin : fixed
      assign shift = '0;
    end

    assign source_header = shift[CONTROL] ? slot_header[SOURCE] : slot_header[slot];
    assign source_start = shift[CONTROL] ? slot_start[SOURCE] : slot_start[slot];
    assign source_count = shift[CONTROL] ? slot_count[SOURCE] : slot_count[slot];
    assign source_end = shift[CONTROL] ? slot_end[SOURCE] : slot_end[slot];
    assign source_cleared = shift[CONTROL] ? slot_cleared[SOURCE] : slot_cleared[slot];
    assign source_drop = shift[CONTROL] ? slot_drop[SOURCE] : slot_drop[slot];

    always_comb begin
      for (int index = 0; index < 64; index++) begin
        if (write_high[index / 16])
          next_data[8 * index +: 8] = rotated[512 + 8 * index +: 8];
        else if (write_low[index / 16] && !keep_byte[index])
          next_data[8 * index +: 8] = rotated[8 * index +: 8];
        else if (shift[index / 16])
          next_data[8 * index +: 8] = slot_data[SOURCE][8 * index +: 8];
        else
          next_data[8 * index +: 8] = slot_data[slot][8 * index +: 8];
      end
    end

    ftc_clock_gate slot_gate (
      .clk         (clk),
      .enable      ((advance & (write_low[CONTROL] | write_high[CONTROL] | shift[CONTROL])) | rst),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock)
      data <= next_data;

    // The open word keeps its start flag. A word begun at byte 0 takes it
    // from the group, because the slot still holds a flag of an older word.
    always_ff @(posedge slot_clock) begin
      if (write_high[CONTROL]) begin
        header <= compact_header;
        start <= 1'b0;
        count <= compact_count;
        last <= compact_last;
        cleared <= compact_cleared;
        drop <= compact_drop;
      end else if (write_low[CONTROL]) begin
        header <= compact_header;
        start <= compact_fill == 6'd0 ? compact_first : source_start;
        count <= compact_spill ? 7'd64 : compact_count;
        last <= compact_last & ~compact_spill;
        cleared <= compact_spill ? 1'b0 : compact_cleared;
        drop <= compact_spill ? 6'd0 : compact_drop;
      end else begin
        header <= source_header;
        start <= source_start;
        count <= source_count;
        last <= source_end;
        cleared <= source_cleared;
        drop <= source_drop;
      end
    end

    assign slot_data[slot] = data;
    assign slot_header[slot] = header;
    assign slot_start[slot] = start;
    assign slot_count[slot] = count;
    assign slot_end[slot] = last;
    assign slot_cleared[slot] = cleared;
    assign slot_drop[slot] = drop;

    // ASSERTIONS

    select_copies : assert property (@(posedge clk) disable iff (rst || !armed)
      write_low == {WORD_SLICES+1{compact_valid && write_base == 2'(slot)}}
      && write_high == {WORD_SLICES+1{compact_valid && compact_spill && write_base + 2'd1 == 2'(slot)}}
      && shift == {WORD_SLICES+1{emit && slot < 2}});
  end

  // OUTPUT

  assign word_valid = advance & emit & ~rst;
  assign word_data = slot_data[0];
  assign word_side = {slot_header[0], slot_start[0], slot_count[0], slot_end[0], slot_cleared[0], slot_drop[0]};

  // ASSERTIONS

  // Groups 0 to 2 have four lanes, so fill is a multiple of 4 below group 3
  // and a group never reaches a third word.
  group_span : assert property (@(posedge clk) disable iff (rst || !armed)
    advance && pk_valid |-> end_byte <= 8'd128);

  record_start : assert property (@(posedge clk) disable iff (rst || !armed)
    advance && pk_valid && group_first |-> fill == 6'd0);

  for (genvar step = 0; step < 6; step++) begin : rotate_copies
    rotate_copy : assert property (@(posedge clk) disable iff (rst || !armed)
      compact_valid |-> rotate_step[step].select == {$bits(rotate_step[step].select){compact_fill[step]}});
  end

  // A record finishes at most j words in its first j groups and k + 1 in its
  // last k groups (k up to 3), and one word leaves in every advancing cycle,
  // so at most two finished words wait beside the open one.
  accumulator_full : assert property (@(posedge clk) disable iff (rst || !armed)
    ready_words <= 2'd2);

  accumulator_overflow : assert property (@(posedge clk) disable iff (rst || !armed)
    advance && compact_valid |-> 3'(write_base) + 3'(compact_spill) <= 3'd2 && ready_next <= 2'd2);

endmodule
