// One dictionary bank with its entries, replacement pointer and four-lane array compare.
module ftc_dict_bank #(
  parameter int ENTRIES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   clear,               // already qualified by advance
  input  logic [255:0]           lane_field,
  input  logic                   write_first,         // write entry pointer
  input  logic                   write_second,        // write entry pointer + 1
  input  logic [63:0]            write_data_first,
  input  logic [63:0]            write_data_second,
  output logic [4*ENTRIES-1:0]   match,               // lane i, entry e at bit ENTRIES*i+e
  output logic [3:0]             pointer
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

  // POINTER

  logic [3:0] pointer_plus_one;
  logic [3:0] pointer_plus_two;
  logic       pointer_clock;

  assign pointer_plus_one = (pointer == 4'(ENTRIES - 1)) ? 4'd0 : pointer + 4'd1;
  assign pointer_plus_two = (pointer_plus_one == 4'(ENTRIES - 1)) ? 4'd0 : pointer_plus_one + 4'd1;

  ftc_clock_gate pointer_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gclk        (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (rst | clear) begin
      pointer <= 4'd0;
    end else if (write_second) begin
      pointer <= pointer_plus_two;
    end else if (write_first) begin
      pointer <= pointer_plus_one;
    end
  end

  // ENTRIES

  logic [63:0]        field [ENTRIES];
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] entry_first;
  logic [ENTRIES-1:0] entry_second;
  logic [ENTRIES-1:0] entry_write;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic        entry_clock;
    logic        entry_valid;
    logic [63:0] entry_field;

    assign entry_first[entry] = (pointer == 4'(entry));
    assign entry_second[entry] = (pointer_plus_one == 4'(entry));
    assign entry_write[entry] = (write_first & entry_first[entry]) | (write_second & entry_second[entry]);

    // The clear and the reset open the gate too, so a cleared entry never keeps its valid bit.
    ftc_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((advance & entry_write[entry]) | clear | rst),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_valid <= ~(rst | clear);
      entry_field <= entry_first[entry] ? write_data_first : write_data_second;
    end

    assign valid[entry] = entry_valid;
    assign field[entry] = entry_field;

    // COMPARE

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      assign match[ENTRIES*lane+entry] = valid[entry] & (field[entry] == lane_field[64*lane +: 64]);
    end
  end

  // ASSERTIONS

  pointer_in_range : assert property (@(posedge clk) disable iff (rst || !armed) {1'b0, pointer} < 5'(ENTRIES));

  second_write_follows_first : assert property (@(posedge clk) disable iff (rst || !armed) advance & write_second |-> write_first);

  at_most_two_writes : assert property (@(posedge clk) disable iff (rst || !armed) $countones(entry_write) <= 2);

  for (genvar low = 0; low < ENTRIES; low++) begin : gen_unique_low
    for (genvar high = low + 1; high < ENTRIES; high++) begin : gen_unique_high
      field_unique : assert property (@(posedge clk) disable iff (rst || !armed) !(valid[low] & valid[high] & (field[low] == field[high])));
    end
  end

endmodule
