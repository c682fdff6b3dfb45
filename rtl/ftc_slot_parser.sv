// Slot parser that realigns each flit into four-lane slot groups and decodes their types.
module ftc_slot_parser (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,

  // from the reader
  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic [511:0] beat_data,

  // settings from the counters
  input  logic         cfg_pending,
  input  logic [5:0]   cfg_enable,
  input  logic [47:0]  cfg_map,
  output logic         cfg_taken,

  // to the dictionary
  output logic         grp_valid,
  output logic [1:0]   grp_index,
  output logic         grp_cleared,
  output logic [15:0]  grp_header,
  output logic [7:0]   grp_drop,
  output logic [3:0]   lane_valid,
  output logic [11:0]  lane_type,
  output logic [255:0] lane_field,
  output logic [255:0] lane_other
);

  localparam logic [47:0] RESET_MAP = 48'hDB6DB6_DAC688;
  localparam logic [5:0]  RESET_ENABLE = 6'h3F;

  // BEAT REGISTER

  logic         held_valid;
  logic [1:0]   held_index;
  logic [511:0] held_data;
  logic         stage_clock;
  logic         beat_clock;

  ftc_clock_gate stage_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  ftc_clock_gate beat_gate (
    .clk         (clk),
    .enable      ((advance & beat_valid) | rst),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= beat_valid;
    end
  end

  always_ff @(posedge beat_clock) begin
    held_index <= beat_index;
    held_data <= beat_data;
  end

  // GROUP FORMING

  // Groups 0 to 2 need the first two bytes of the next beat. Group 3 comes from beat 3 alone.
  logic         form;
  logic         form_first;
  logic         take;
  logic [511:0] window;

  assign form = held_valid & ((held_index == 2'd3) | (beat_valid & (beat_index == held_index + 2'd1)));
  assign form_first = form & (held_index == 2'd0);
  assign take = form_first & cfg_pending;
  assign window = {beat_data[15:0], held_data[511:16]};

  assign cfg_taken = advance & take & ~rst;

  // SETTINGS

  logic [47:0] active_map;
  logic [5:0]  active_enable;
  logic [47:0] map;
  logic [5:0]  enable;
  logic        clear_due;
  logic        settings_clock;

  // Pending settings apply from the group 0 that adopts them.
  assign map = take ? cfg_map : active_map;
  assign enable = take ? cfg_enable : active_enable;

  ftc_clock_gate settings_gate (
    .clk         (clk),
    .enable      ((advance & take) | rst),
    .test_enable (scan_en),
    .gclk        (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (rst) begin
      active_map <= RESET_MAP;
      active_enable <= RESET_ENABLE;
    end else begin
      active_map <= cfg_map;
      active_enable <= cfg_enable;
    end
  end

  // The banks are empty after a reset, so the first record says so.
  always_ff @(posedge stage_clock) begin
    if (rst) begin
      clear_due <= 1'b1;
    end else if (form_first) begin
      clear_due <= 1'b0;
    end
  end

  // TYPE DECODE

  logic [11:0] type_next;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_type
    logic [3:0] code;
    logic [2:0] value;

    assign code = window[128*lane +: 4];
    assign value = map[3*code +: 3];
    assign type_next[3*lane +: 3] = ((value < 3'd6) && enable[value]) ? value : 3'd6;
  end

  // GROUP REGISTER

  logic group_clock;
  logic header_clock;

  ftc_clock_gate group_gate (
    .clk         (clk),
    .enable      ((advance & form) | rst),
    .test_enable (scan_en),
    .gclk        (group_clock)
  );

  ftc_clock_gate header_gate (
    .clk         (clk),
    .enable      ((advance & form_first) | rst),
    .test_enable (scan_en),
    .gclk        (header_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (rst) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= form;
    end
  end

  always_ff @(posedge group_clock) begin
    grp_index <= held_index;
    grp_cleared <= form_first & (cfg_pending | clear_due);
    grp_drop <= (held_index == 2'd3) ? held_data[511:504] : 8'd0;
    lane_valid <= {held_index != 2'd3, 3'b111};
    lane_type <= type_next;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    always_ff @(posedge group_clock) begin
      lane_field[64*lane +: 64] <= window[128*lane +: 64];
      lane_other[64*lane +: 64] <= window[128*lane+64 +: 64];
    end
  end

  always_ff @(posedge header_clock) begin
    grp_header <= held_data[15:0];
  end

endmodule
