// Lane and previous-group matching, forwarding, update pick and tags of the dictionary.
module ftc_conflict #(
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,

  // compare stage
  input  logic         compare_cleared,
  input  logic [23:0]  compare_bank,            // lane i one-hot bank at bits 6i+5:6i
  input  logic [255:0] compare_field,
  output logic [5:0]   compare_pair_bank,
  output logic [5:0]   compare_pair_equal,
  output logic [15:0]  compare_previous_match,  // lane i against previous lane k at bit 4i+k

  // resolve stage
  input  logic [3:0]   resolve_lane_valid,
  input  logic [23:0]  resolve_bank,
  input  logic [255:0] resolve_field,
  input  logic [3:0]   resolve_array_hit,
  input  logic [15:0]  resolve_array_entry,
  input  logic [15:0]  resolve_distance,        // lane i hit entry is pointer + d, one-hot d at bits 4i+3:4i
  input  logic [5:0]   resolve_pair_bank,
  input  logic [5:0]   resolve_pair_equal,
  input  logic [15:0]  resolve_previous_match,
  input  logic [23:0]  bank_pointer,
  output logic [31:0]  tag,
  output logic [2:0]   hit_count,
  output logic [2:0]   literal_count,
  output logic [2:0]   conflict_count,
  output logic [5:0]   bank_write_first,
  output logic [5:0]   bank_write_second,
  output logic [383:0] bank_data_first,
  output logic [383:0] bank_data_second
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

  // Bit of lane pair (later, earlier)
  function automatic int pair_index(input int later, input int earlier);
    return later * (later - 1) / 2 + earlier;
  endfunction

  // COMPARE: LANE AGAINST LANE

  for (genvar later = 1; later < 4; later++) begin : gen_pair_later
    for (genvar earlier = 0; earlier < later; earlier++) begin : gen_pair_earlier
      logic same_bank;
      logic same_field;

      assign same_bank = |(compare_bank[6*later +: 6] & compare_bank[6*earlier +: 6]);
      assign same_field = (compare_field[64*later +: 64] == compare_field[64*earlier +: 64]);
      assign compare_pair_bank[pair_index(later, earlier)] = same_bank;
      assign compare_pair_equal[pair_index(later, earlier)] = same_bank & same_field;
    end
  end

  // COMPARE: LANE AGAINST PREVIOUS GROUP

  // The group in resolve is the previous one. A cleared group must not match it.
  logic [15:0] compare_previous_bank;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_previous_lane
    for (genvar previous = 0; previous < 4; previous++) begin : gen_previous
      logic same_field;

      assign compare_previous_bank[4*lane+previous] = |(compare_bank[6*lane +: 6] & resolve_bank[6*previous +: 6]);
      assign same_field = (compare_field[64*lane +: 64] == resolve_field[64*previous +: 64]);
      assign compare_previous_match[4*lane+previous] = ~compare_cleared & compare_previous_bank[4*lane+previous] & same_field;
    end
  end

  // RESOLVE: PREVIOUS GROUP RECORD

  logic [3:0]  previous_write;
  logic [15:0] previous_entry;
  logic [3:0]  wrote_one;          // previous group wrote at least one entry of the lane's bank
  logic [3:0]  wrote_two;          // previous group wrote two entries of the lane's bank
  logic        record_clock;

  // RESOLVE: BANK POINTERS

  logic [23:0] bank_pointer_next;

  for (genvar bank = 0; bank < 6; bank++) begin : gen_bank_pointer
    assign bank_pointer_next[4*bank +: 4] = (bank_pointer[4*bank +: 4] == 4'(ENTRIES - 1)) ? 4'd0 : bank_pointer[4*bank +: 4] + 4'd1;
  end

  // RESOLVE: START STATE OF EACH LANE

  logic [3:0]  compressible;
  logic [3:0]  start_hit;
  logic [3:0]  at_pointer;
  logic [3:0]  after_pointer;
  logic [15:0] start_entry;
  logic [15:0] lane_pointer;
  logic [15:0] lane_pointer_next;
  logic [11:0] lane_bank_number;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_start
    logic [5:0] bank;
    logic [3:0] distance;
    logic       stale;
    logic [3:0] forward_select;
    logic       forward;
    logic [3:0] forward_entry;

    assign bank = resolve_bank[6*lane +: 6];
    assign distance = resolve_distance[4*lane +: 4];
    assign compressible[lane] = |bank;

    // Hit entry overwritten by the previous group
    assign stale = (distance[0] & wrote_one[lane]) | (distance[1] & wrote_two[lane]);

    // Hit entry at this group's write slots
    assign at_pointer[lane] = (distance[0] & ~wrote_one[lane]) | (distance[1] & wrote_one[lane] & ~wrote_two[lane]) | (distance[2] & wrote_two[lane]);
    assign after_pointer[lane] = (distance[1] & ~wrote_one[lane]) | (distance[2] & wrote_one[lane] & ~wrote_two[lane]) | (distance[3] & wrote_two[lane]);

    // Forwarding from the previous group
    assign forward_select = resolve_previous_match[4*lane +: 4] & previous_write;
    assign forward = |forward_select;

    always_comb begin
      forward_entry = 4'd0;
      for (int previous = 0; previous < 4; previous++) begin
        forward_entry = forward_entry | ({4{forward_select[previous]}} & previous_entry[4*previous +: 4]);
      end
    end

    assign start_hit[lane] = forward | (resolve_array_hit[lane] & ~stale);
    assign start_entry[4*lane +: 4] = forward ? forward_entry : resolve_array_entry[4*lane +: 4];

    // Bank pointer and number
    always_comb begin
      lane_pointer[4*lane +: 4] = 4'd0;
      lane_pointer_next[4*lane +: 4] = 4'd0;
      lane_bank_number[3*lane +: 3] = 3'd0;
      for (int index = 0; index < 6; index++) begin
        lane_pointer[4*lane +: 4] = lane_pointer[4*lane +: 4] | ({4{bank[index]}} & bank_pointer[4*index +: 4]);
        lane_pointer_next[4*lane +: 4] = lane_pointer_next[4*lane +: 4] | ({4{bank[index]}} & bank_pointer_next[4*index +: 4]);
        lane_bank_number[3*lane +: 3] = lane_bank_number[3*lane +: 3] | ({3{bank[index]}} & 3'(index));
      end
    end

    start_sources_exclusive : assert property (@(posedge clk) disable iff (rst || !armed) !(forward & resolve_array_hit[lane] & ~stale));

    forward_single : assert property (@(posedge clk) disable iff (rst || !armed) $onehot0(forward_select));
  end

  // RESOLVE: FIRST AND SECOND WRITER OF EACH BANK

  // A bank is unchanged before its first write, so its first writer is its first lane without a
  // start hit. The second writer is the next lane that neither repeats the first writer's field nor
  // keeps a start hit, and a start hit on the entry that the first writer took is lost. This avoids
  // a chain through the lanes.
  logic [3:0] start_miss;
  logic [3:0] first_writer;
  logic [3:0] second_writer;
  logic [5:0] second_candidate;      // at pair (later, earlier)

  assign start_miss = compressible & ~start_hit;

  for (genvar later = 1; later < 4; later++) begin : gen_candidate_later
    for (genvar earlier = 0; earlier < later; earlier++) begin : gen_candidate_earlier
      assign second_candidate[pair_index(later, earlier)] = resolve_pair_bank[pair_index(later, earlier)] & ~resolve_pair_equal[pair_index(later, earlier)] & (~start_hit[later] | at_pointer[later]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic earlier_miss;
      logic found;

      earlier_miss = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        earlier_miss = earlier_miss | (resolve_pair_bank[pair_index(lane, earlier)] & start_miss[earlier]);
      end
      first_writer[lane] = start_miss[lane] & ~earlier_miss;

      found = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        logic between;

        between = 1'b0;
        for (int middle = earlier + 1; middle < lane; middle++) begin
          between = between | second_candidate[pair_index(middle, earlier)];
        end
        found = found | (first_writer[earlier] & second_candidate[pair_index(lane, earlier)] & ~between);
      end
      second_writer[lane] = found;
    end
  end

  // RESOLVE: OUTCOME OF EACH LANE

  logic [3:0] lane_write;
  logic [3:0] lane_hit;
  logic [3:0] lane_conflict;

  assign lane_write = first_writer | second_writer;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_outcome
    logic       first_before;
    logic       second_before;
    logic       same_first;
    logic       same_second;
    logic       start_valid;
    logic [3:0] entry;

    always_comb begin
      first_before = 1'b0;
      second_before = 1'b0;
      same_first = 1'b0;
      same_second = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        first_before = first_before | (resolve_pair_bank[pair_index(lane, earlier)] & first_writer[earlier]);
        second_before = second_before | (resolve_pair_bank[pair_index(lane, earlier)] & second_writer[earlier]);
        same_first = same_first | (resolve_pair_equal[pair_index(lane, earlier)] & first_writer[earlier]);
        same_second = same_second | (resolve_pair_equal[pair_index(lane, earlier)] & second_writer[earlier]);
      end
    end

    assign start_valid = start_hit[lane] & ~(at_pointer[lane] & first_before) & ~(after_pointer[lane] & second_before);
    assign lane_hit[lane] = same_first | same_second | start_valid;
    assign lane_conflict[lane] = compressible[lane] & ~lane_write[lane] & ~lane_hit[lane];

    // TAG

    always_comb begin
      if (same_first | first_writer[lane]) begin
        entry = lane_pointer[4*lane +: 4];
      end else if (same_second | second_writer[lane]) begin
        entry = lane_pointer_next[4*lane +: 4];
      end else if (lane_conflict[lane]) begin
        entry = {1'b0, lane_bank_number[3*lane +: 3]};
      end else if (start_valid) begin
        entry = start_entry[4*lane +: 4];
      end else begin
        entry = 4'd0;
      end
    end

    always_comb begin
      if (lane_conflict[lane]) begin
        tag[8*lane +: 8] = {3'd7, 1'b0, entry};
      end else if (compressible[lane]) begin
        tag[8*lane +: 8] = {lane_bank_number[3*lane +: 3], lane_hit[lane], entry};
      end else if (resolve_lane_valid[lane]) begin
        tag[8*lane +: 8] = 8'hC0;
      end else begin
        tag[8*lane +: 8] = 8'h00;
      end
    end
  end

  // RESOLVE: COUNTS

  logic [3:0] lane_literal;

  assign lane_literal = resolve_lane_valid & ~lane_hit;

  always_comb begin
    hit_count = 3'd0;
    literal_count = 3'd0;
    conflict_count = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      hit_count = hit_count + 3'(lane_hit[lane]);
      literal_count = literal_count + 3'(lane_literal[lane]);
      conflict_count = conflict_count + 3'(lane_conflict[lane]);
    end
  end

  // RESOLVE: BANK UPDATES

  for (genvar bank = 0; bank < 6; bank++) begin : gen_update
    logic [3:0] first;
    logic [3:0] second;
    logic [3:0] any_miss;
    logic [3:0] followed;

    for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
      assign first[lane] = first_writer[lane] & resolve_bank[6*lane+bank];
      assign second[lane] = second_writer[lane] & resolve_bank[6*lane+bank];
      assign any_miss[lane] = start_miss[lane] & resolve_bank[6*lane+bank];
    end

    // The enables take the shallow forms, because the entry clock gates need them early.
    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        followed[lane] = 1'b0;
        for (int later = lane + 1; later < 4; later++) begin
          followed[lane] = followed[lane] | second_candidate[pair_index(later, lane)];
        end
      end
    end

    assign bank_write_first[bank] = |any_miss;
    assign bank_write_second[bank] = |(first & followed);

    always_comb begin
      bank_data_first[64*bank +: 64] = 64'd0;
      bank_data_second[64*bank +: 64] = 64'd0;
      for (int lane = 0; lane < 4; lane++) begin
        bank_data_first[64*bank +: 64] = bank_data_first[64*bank +: 64] | ({64{first[lane]}} & resolve_field[64*lane +: 64]);
        bank_data_second[64*bank +: 64] = bank_data_second[64*bank +: 64] | ({64{second[lane]}} & resolve_field[64*lane +: 64]);
      end
    end

    at_most_two_updates : assert property (@(posedge clk) disable iff (rst || !armed) $countones(first | second) <= 2);

    one_update_each : assert property (@(posedge clk) disable iff (rst || !armed) $onehot0(first) & $onehot0(second));

    shallow_enables_agree : assert property (@(posedge clk) disable iff (rst || !armed) (bank_write_first[bank] == |first) & (bank_write_second[bank] == |second));
  end

  // RECORD REGISTERS

  // The previous group's writes are counted per lane of the group now in compare, which is
  // the next to resolve, so that its stale check needs no bank select.
  logic [3:0] next_wrote_one;
  logic [3:0] next_wrote_two;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_next_wrote
    assign next_wrote_one[lane] = |(compare_previous_bank[4*lane +: 4] & first_writer);
    assign next_wrote_two[lane] = |(compare_previous_bank[4*lane +: 4] & second_writer);
  end

  ftc_clock_gate record_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gclk        (record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (rst) begin
      previous_write <= 4'd0;
      wrote_one <= 4'd0;
      wrote_two <= 4'd0;
    end else begin
      previous_write <= lane_write;
      wrote_one <= next_wrote_one;
      wrote_two <= next_wrote_two;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_record_entry
    always_ff @(posedge record_clock) begin
      previous_entry[4*lane +: 4] <= second_writer[lane] ? lane_pointer_next[4*lane +: 4] : lane_pointer[4*lane +: 4];
    end
  end

endmodule
