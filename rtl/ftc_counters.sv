// Event counters, counter snapshot and the core side of the ring command crossing.
module ftc_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        cnt_valid,
  input  logic [2:0]  cnt_hits,
  input  logic [2:0]  cnt_literals,
  input  logic [2:0]  cnt_conflicts,
  input  logic [5:0]  drop_gray,          // fclk domain
  input  logic        writer_hold,        // synchronized by the reader
  input  logic        cmd_toggle,         // rclk domain
  input  logic        cmd_apply,
  input  logic        cmd_snapshot,
  input  logic [5:0]  cmd_enable,
  input  logic [47:0] cmd_map,
  input  logic        cfg_taken,
  output logic        ack_toggle,
  output logic [47:0] snap_hit,
  output logic [47:0] snap_literal,
  output logic [47:0] snap_conflict,
  output logic [47:0] snap_drop,
  output logic        cfg_pending,
  output logic [5:0]  cfg_enable,
  output logic [47:0] cfg_map,
  output logic        core_in_reset,
  input  logic        ring_in_reset       // rclk domain
);

  localparam int HIT = 0;
  localparam int LITERAL = 1;
  localparam int CONFLICT = 2;
  localparam int DROP = 3;
  localparam logic [5:0] DEFAULT_ENABLE = 6'h3F;
  localparam logic [47:0] DEFAULT_MAP = 48'hDB6DB6_DAC688;

  // SYNCHRONIZERS

  logic       toggle_seen;
  logic       ring_reset_seen;
  logic [5:0] drop_seen;

  ftc_sync #(.WIDTH(1)) toggle_sync (
    .clk (clk),
    .d   (cmd_toggle),
    .q   (toggle_seen)
  );

  ftc_sync #(.WIDTH(1)) ring_reset_sync (
    .clk (clk),
    .d   (ring_in_reset),
    .q   (ring_reset_seen)
  );

  ftc_sync #(.WIDTH(6)) drop_sync (
    .clk (clk),
    .d   (drop_gray),
    .q   (drop_seen)
  );

  // DROPPED FLITS

  logic [5:0] drop_binary;
  logic [5:0] drop_previous;
  logic [5:0] drop_delta;                     // flits dropped in the last cycle
  logic       drop_clock;
  logic [2:0] hold_history;                   // writer hold in the last three cycles
  logic       drop_ignored;
  logic       guard_clock;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++)
      drop_binary[bit_index] = ^(drop_seen >> bit_index);
  end

  // The writer clears its count in reset while the core holds, and the
  // clear can arrive here after the core's own reset has ended. The writer
  // holds through every clear and at least one cycle more, so a change of
  // the count is taken without counting while its hold is seen and for three
  // cycles after. The history also shifts in reset, so a hold that ends
  // during a core reset still guards the cycles after it.
  assign drop_ignored = writer_hold | (hold_history != 3'd0);

  ftc_clock_gate guard_gate (
    .clk         (clk),
    .enable      (drop_ignored | rst),
    .test_enable (scan_en),
    .gclk        (guard_clock)
  );

  always_ff @(posedge guard_clock)
    hold_history <= {hold_history[1:0], writer_hold};

  ftc_clock_gate drop_gate (
    .clk         (clk),
    .enable      ((drop_binary != drop_previous) | (drop_delta != 6'd0) | rst),
    .test_enable (scan_en),
    .gclk        (drop_clock)
  );

  always_ff @(posedge drop_clock) begin
    drop_previous <= drop_binary;
    if (rst | drop_ignored)
      drop_delta <= 6'd0;
    else
      drop_delta <= drop_binary - drop_previous;
  end

  // COUNTERS

  // Each counter is a 16-bit low part and a 32-bit high part that takes the
  // low carry one cycle later. The value is high + carry above low, which the
  // high incrementer already forms for the snapshot.
  logic [5:0]  increment [4];
  logic [15:0] count_low [4];
  logic        count_carry [4];
  logic [31:0] count_high [4];
  logic [31:0] high_next [4];
  logic [16:0] low_sum [4];
  logic        carry_pending;
  logic        count_clock;

  assign increment[HIT] = advance & cnt_valid ? 6'(cnt_hits) : 6'd0;
  assign increment[LITERAL] = advance & cnt_valid ? 6'(cnt_literals) : 6'd0;
  assign increment[CONFLICT] = advance & cnt_valid ? 6'(cnt_conflicts) : 6'd0;
  assign increment[DROP] = drop_delta;

  always_comb begin
    for (int counter = 0; counter < 4; counter++) begin
      low_sum[counter] = {1'b0, count_low[counter]} + 17'(increment[counter]);
      high_next[counter] = count_high[counter] + 32'(count_carry[counter]);
    end
  end

  assign carry_pending = count_carry[HIT] | count_carry[LITERAL] | count_carry[CONFLICT] | count_carry[DROP];

  ftc_clock_gate count_gate (
    .clk         (clk),
    .enable      ((advance & cnt_valid) | (drop_delta != 6'd0) | carry_pending | rst),
    .test_enable (scan_en),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock) begin
    for (int counter = 0; counter < 4; counter++) begin
      if (rst) begin
        count_low[counter] <= 16'd0;
        count_carry[counter] <= 1'b0;
        count_high[counter] <= 32'd0;
      end else begin
        count_low[counter] <= low_sum[counter][15:0];
        count_carry[counter] <= low_sum[counter][16];
        count_high[counter] <= high_next[counter];
      end
    end
  end

  // COMMANDS

  // The command bits and settings are held by the ring node from its toggle
  // change until the acknowledge returns, so they are sampled raw here.
  logic request;
  logic take_settings;
  logic take_snapshot;
  logic command_clock;

  assign request = toggle_seen != ack_toggle;
  assign take_settings = request & cmd_apply & ~rst;
  assign take_snapshot = request & cmd_snapshot & ~rst;

  ftc_clock_gate command_gate (
    .clk         (clk),
    .enable      (request | cfg_taken | rst),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  // The acknowledge follows the request in reset too, so a request that
  // meets a reset ends without effect. It is cleared only while the ring is
  // in reset as well, when the ring clears its request toggle too.
  always_ff @(posedge command_clock) begin
    if (rst)
      ack_toggle <= toggle_seen & ~ring_reset_seen;
    else
      ack_toggle <= toggle_seen;
    if (rst) begin
      cfg_pending <= 1'b0;
      cfg_enable <= DEFAULT_ENABLE;
      cfg_map <= DEFAULT_MAP;
    end else if (take_settings) begin
      cfg_pending <= 1'b1;
      cfg_enable <= cmd_enable;
      cfg_map <= cmd_map;
    end else if (cfg_taken) begin
      cfg_pending <= 1'b0;
    end
  end

  // SNAPSHOT

  logic snapshot_clock;

  ftc_clock_gate snapshot_gate (
    .clk         (clk),
    .enable      (take_snapshot | rst),
    .test_enable (scan_en),
    .gclk        (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (rst) begin
      snap_hit <= 48'd0;
      snap_literal <= 48'd0;
      snap_conflict <= 48'd0;
      snap_drop <= 48'd0;
    end else begin
      snap_hit <= {high_next[HIT], count_low[HIT]};
      snap_literal <= {high_next[LITERAL], count_low[LITERAL]};
      snap_conflict <= {high_next[CONFLICT], count_low[CONFLICT]};
      snap_drop <= {high_next[DROP], count_low[DROP]};
    end
  end

  // RESET FLAG

  logic reset_flag_clock;

  ftc_clock_gate reset_flag_gate (
    .clk         (clk),
    .enable      (core_in_reset | rst),
    .test_enable (scan_en),
    .gclk        (reset_flag_clock)
  );

  always_ff @(posedge reset_flag_clock)
    core_in_reset <= rst;

endmodule
