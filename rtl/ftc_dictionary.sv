// Six slot dictionaries searched by four lanes, with a compare stage and a resolve stage.
module ftc_dictionary #(
  parameter int ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,

  // from the slot parser
  input  logic         grp_valid,
  input  logic [1:0]   grp_index,
  input  logic         grp_cleared,
  input  logic [15:0]  grp_header,
  input  logic [7:0]   grp_drop,
  input  logic [3:0]   lane_valid,
  input  logic [11:0]  lane_type,
  input  logic [255:0] lane_field,
  input  logic [255:0] lane_other,

  // to the packer
  output logic         pk_valid,
  output logic [1:0]   pk_index,
  output logic         pk_cleared,
  output logic [15:0]  pk_header,
  output logic [7:0]   pk_drop,
  output logic [3:0]   pk_lane_valid,
  output logic [31:0]  pk_tag,
  output logic [255:0] pk_field,
  output logic [255:0] pk_other,

  // to the counters
  output logic         cnt_valid,
  output logic [2:0]   cnt_hits,
  output logic [2:0]   cnt_literals,
  output logic [2:0]   cnt_conflicts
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

  // COMPARE: LANE BANKS

  logic [23:0] compare_bank;
  logic        bank_clear;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_bank
    for (genvar bank = 0; bank < 6; bank++) begin : gen_bank
      assign compare_bank[6*lane+bank] = grp_valid & lane_valid[lane] & (lane_type[3*lane +: 3] == 3'(bank));
    end
  end

  // The clear replaces the writes of the group in resolve at this edge.
  assign bank_clear = advance & grp_valid & grp_cleared;

  // BANKS

  logic [6*4*ENTRIES-1:0] bank_match;
  logic [23:0]            bank_pointer;
  logic [5:0]             bank_write_first;
  logic [5:0]             bank_write_second;
  logic [383:0]           bank_data_first;
  logic [383:0]           bank_data_second;

  for (genvar bank = 0; bank < 6; bank++) begin : gen_bank
    ftc_dict_bank #(
      .ENTRIES (ENTRIES)
    ) bank_unit (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .advance           (advance),
      .clear             (bank_clear),
      .lane_field        (lane_field),
      .write_first       (bank_write_first[bank]),
      .write_second      (bank_write_second[bank]),
      .write_data_first  (bank_data_first[64*bank +: 64]),
      .write_data_second (bank_data_second[64*bank +: 64]),
      .match             (bank_match[4*ENTRIES*bank +: 4*ENTRIES]),
      .pointer           (bank_pointer[4*bank +: 4])
    );
  end

  // COMPARE: ARRAY HIT OF EACH LANE IN ITS OWN BANK

  logic [3:0]  array_hit;
  logic [15:0] array_entry;
  logic [15:0] array_distance;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_array
    logic [ENTRIES-1:0] lane_match;
    logic [3:0]         distance;

    always_comb begin
      lane_match = '0;
      for (int bank = 0; bank < 6; bank++) begin
        lane_match = lane_match | ({ENTRIES{compare_bank[6*lane+bank]}} & bank_match[4*ENTRIES*bank+ENTRIES*lane +: ENTRIES]);
      end
    end

    // Hit entry relative to the bank pointer
    always_comb begin
      distance = 4'd0;
      for (int bank = 0; bank < 6; bank++) begin
        for (int step = 0; step < 4; step++) begin
          for (int entry = 0; entry < ENTRIES; entry++) begin
            if (bank_pointer[4*bank +: 4] == 4'((entry + ENTRIES - step) % ENTRIES)) begin
              distance[step] = distance[step] | (compare_bank[6*lane+bank] & bank_match[4*ENTRIES*bank+ENTRIES*lane+entry]);
            end
          end
        end
      end
    end

    always_comb begin
      array_entry[4*lane +: 4] = 4'd0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        array_entry[4*lane +: 4] = array_entry[4*lane +: 4] | ({4{lane_match[entry]}} & 4'(entry));
      end
    end

    // A cleared group sees an empty array
    assign array_hit[lane] = ~grp_cleared & |lane_match;
    assign array_distance[4*lane +: 4] = {4{~grp_cleared}} & distance;

    array_hit_single : assert property (@(posedge clk) disable iff (rst || !armed) $onehot0(lane_match));
  end

  // CONFLICT UNIT

  logic [5:0]   compare_pair_bank;
  logic [5:0]   compare_pair_equal;
  logic [15:0]  compare_previous_match;

  logic         resolve_valid;
  logic [1:0]   resolve_index;
  logic         resolve_cleared;
  logic [15:0]  resolve_header;
  logic [7:0]   resolve_drop;
  logic [3:0]   resolve_lane_valid;
  logic [255:0] resolve_field;
  logic [255:0] resolve_other;
  logic [23:0]  resolve_bank;
  logic [3:0]   resolve_array_hit;
  logic [15:0]  resolve_array_entry;
  logic [15:0]  resolve_distance;
  logic [5:0]   resolve_pair_bank;
  logic [5:0]   resolve_pair_equal;
  logic [15:0]  resolve_previous_match;

  logic [31:0]  tag;
  logic [2:0]   hit_count;
  logic [2:0]   literal_count;
  logic [2:0]   conflict_count;

  ftc_conflict #(
    .ENTRIES (ENTRIES)
  ) conflict_unit (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .advance                (advance),
    .compare_cleared        (grp_cleared),
    .compare_bank           (compare_bank),
    .compare_field          (lane_field),
    .compare_pair_bank      (compare_pair_bank),
    .compare_pair_equal     (compare_pair_equal),
    .compare_previous_match (compare_previous_match),
    .resolve_lane_valid     (resolve_lane_valid),
    .resolve_bank           (resolve_bank),
    .resolve_field          (resolve_field),
    .resolve_array_hit      (resolve_array_hit),
    .resolve_array_entry    (resolve_array_entry),
    .resolve_distance       (resolve_distance),
    .resolve_pair_bank      (resolve_pair_bank),
    .resolve_pair_equal     (resolve_pair_equal),
    .resolve_previous_match (resolve_previous_match),
    .bank_pointer           (bank_pointer),
    .tag                    (tag),
    .hit_count              (hit_count),
    .literal_count          (literal_count),
    .conflict_count         (conflict_count),
    .bank_write_first       (bank_write_first),
    .bank_write_second      (bank_write_second),
    .bank_data_first        (bank_data_first),
    .bank_data_second       (bank_data_second)
  );

  // COMPARE STAGE REGISTER

  logic compare_clock;

  ftc_clock_gate compare_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gclk        (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    if (rst) begin
      resolve_valid <= 1'b0;
      resolve_bank <= 24'd0;
    end else begin
      resolve_valid <= grp_valid;
      resolve_bank <= compare_bank;
    end
  end

  always_ff @(posedge compare_clock) begin
    resolve_index <= grp_index;
    resolve_cleared <= grp_cleared;
    resolve_header <= grp_header;
    resolve_drop <= grp_drop;
    resolve_lane_valid <= lane_valid;
    resolve_field <= lane_field;
    resolve_other <= lane_other;
    resolve_array_hit <= array_hit;
    resolve_array_entry <= array_entry;
    resolve_distance <= array_distance;
    resolve_pair_bank <= compare_pair_bank;
    resolve_pair_equal <= compare_pair_equal;
    resolve_previous_match <= compare_previous_match;
  end

  // RESOLVE STAGE REGISTER

  logic resolve_clock;

  ftc_clock_gate resolve_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gclk        (resolve_clock)
  );

  always_ff @(posedge resolve_clock) begin
    if (rst) begin
      pk_valid <= 1'b0;
    end else begin
      pk_valid <= resolve_valid;
    end
  end

  always_ff @(posedge resolve_clock) begin
    pk_index <= resolve_index;
    pk_cleared <= resolve_cleared;
    pk_header <= resolve_header;
    pk_drop <= resolve_drop;
    pk_lane_valid <= resolve_lane_valid;
    pk_tag <= tag;
    pk_field <= resolve_field;
    pk_other <= resolve_other;
    cnt_hits <= hit_count;
    cnt_literals <= literal_count;
    cnt_conflicts <= conflict_count;
  end

  assign cnt_valid = pk_valid;

endmodule
