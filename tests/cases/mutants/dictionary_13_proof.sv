module dictionary_13_proof (
  input logic         clk,
  input logic         rst,
  input logic         advance,
  input logic         grp_valid,
  input logic [1:0]   grp_index,
  input logic         grp_cleared,
  input logic [15:0]  grp_header [2],
  input logic [7:0]   grp_drop,
  input logic [3:0]   lane_valid,
  input logic [11:0]  lane_type [2],
  input logic [255:0] lane_field [2],
  input logic [255:0] lane_other [2]
);

  localparam int ENTRIES = 5;                   // as the block is built

  logic         pk_valid [2];
  logic [1:0]   pk_index [2];
  logic         pk_cleared [2];
  logic [15:0]  pk_header [2];
  logic [7:0]   pk_drop [2];
  logic [3:0]   pk_lane_valid [2];
  logic [31:0]  pk_tag [2];
  logic [255:0] pk_field [2];
  logic [255:0] pk_other [2];
  logic         cnt_valid [2];
  logic [2:0]   cnt_hits [2];
  logic [2:0]   cnt_literals [2];
  logic [2:0]   cnt_conflicts [2];

  ftc_dictionary #(
    .ENTRIES (ENTRIES)
  ) u_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .advance       (advance),
    .grp_valid     (grp_valid),
    .grp_index     (grp_index),
    .grp_cleared   (grp_cleared),
    .grp_header    (grp_header[0]),
    .grp_drop      (grp_drop),
    .lane_valid    (lane_valid),
    .lane_type     (lane_type[0]),
    .lane_field    (lane_field[0]),
    .lane_other    (lane_other[0]),
    .pk_valid      (pk_valid[0]),
    .pk_index      (pk_index[0]),
    .pk_cleared    (pk_cleared[0]),
    .pk_header     (pk_header[0]),
    .pk_drop       (pk_drop[0]),
    .pk_lane_valid (pk_lane_valid[0]),
    .pk_tag        (pk_tag[0]),
    .pk_field      (pk_field[0]),
    .pk_other      (pk_other[0]),
    .cnt_valid     (cnt_valid[0]),
    .cnt_hits      (cnt_hits[0]),
    .cnt_literals  (cnt_literals[0]),
    .cnt_conflicts (cnt_conflicts[0])
  );

  ftc_dictionary #(
    .ENTRIES (ENTRIES)
  ) u_other (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .advance       (advance),
    .grp_valid     (grp_valid),
    .grp_index     (grp_index),
    .grp_cleared   (grp_cleared),
    .grp_header    (grp_header[1]),
    .grp_drop      (grp_drop),
    .lane_valid    (lane_valid),
    .lane_type     (lane_type[1]),
    .lane_field    (lane_field[1]),
    .lane_other    (lane_other[1]),
    .pk_valid      (pk_valid[1]),
    .pk_index      (pk_index[1]),
    .pk_cleared    (pk_cleared[1]),
    .pk_header     (pk_header[1]),
    .pk_drop       (pk_drop[1]),
    .pk_lane_valid (pk_lane_valid[1]),
    .pk_tag        (pk_tag[1]),
    .pk_field      (pk_field[1]),
    .pk_other      (pk_other[1]),
    .cnt_valid     (cnt_valid[1]),
    .cnt_hits      (cnt_hits[1]),
    .cnt_literals  (cnt_literals[1]),
    .cnt_conflicts (cnt_conflicts[1])
  );

  // GROUPS AS THE PARSER JOB SHOWS THEM
  logic [3:0] input_lane_same;
  logic       environment;

  for (genvar lane = 0; lane < 4; lane++) begin : input_lane
    assign input_lane_same[lane] = !(grp_valid && lane_valid[lane]) || (
      lane_type[0][3 * lane +: 3] == lane_type[1][3 * lane +: 3] &&
      lane_field[0][64 * lane +: 64] == lane_field[1][64 * lane +: 64] &&
      lane_other[0][64 * lane +: 64] == lane_other[1][64 * lane +: 64]);
  end

  assign environment = (!grp_valid || grp_header[0] == grp_header[1]) && &input_lane_same;

  // SAME BANKS
  // An entry's field counts only while the entry is valid.
  logic [5:0] bank_control_same;
  logic [5:0] bank_field_same;

  for (genvar bank = 0; bank < 6; bank++) begin : same_bank
    logic [ENTRIES-1:0] valid_same;
    logic [ENTRIES-1:0] field_same;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : same_entry
      assign valid_same[entry] =
        u_original.gen_bank[bank].bank_unit.gen_entry[entry].entry_valid == u_other.gen_bank[bank].bank_unit.gen_entry[entry].entry_valid;
      assign field_same[entry] =
        !u_original.gen_bank[bank].bank_unit.gen_entry[entry].entry_valid ||
        u_original.gen_bank[bank].bank_unit.gen_entry[entry].entry_field == u_other.gen_bank[bank].bank_unit.gen_entry[entry].entry_field;
    end

    assign bank_control_same[bank] = u_original.gen_bank[bank].bank_unit.pointer == u_other.gen_bank[bank].bank_unit.pointer && &valid_same;
    assign bank_field_same[bank] = &field_same;
  end

  // SAME COMPARE AND RESOLVE STAGES
  // A lane's field in resolve counts where it goes to the packer and where
  // its bank select lets it into a bank write or a forwarding compare.
  logic [3:0] resolve_lane_same;
  logic [3:0] output_lane_same;
  logic       stage_same;

  for (genvar lane = 0; lane < 4; lane++) begin : same_stage_lane
    assign resolve_lane_same[lane] =
      !((u_original.resolve_valid && u_original.resolve_lane_valid[lane]) || |u_original.resolve_bank[6 * lane +: 6]) || (
        u_original.resolve_field[64 * lane +: 64] == u_other.resolve_field[64 * lane +: 64] &&
        u_original.resolve_other[64 * lane +: 64] == u_other.resolve_other[64 * lane +: 64]);
    assign output_lane_same[lane] = !(pk_valid[0] && pk_lane_valid[0][lane]) || (
      pk_field[0][64 * lane +: 64] == pk_field[1][64 * lane +: 64] &&
      pk_other[0][64 * lane +: 64] == pk_other[1][64 * lane +: 64]);
  end

  assign stage_same =
    u_original.resolve_valid == u_other.resolve_valid &&
    u_original.resolve_index == u_other.resolve_index &&
    u_original.resolve_cleared == u_other.resolve_cleared &&
    (!u_original.resolve_valid || u_original.resolve_header == u_other.resolve_header) &&
    u_original.resolve_drop == u_other.resolve_drop &&
    u_original.resolve_lane_valid == u_other.resolve_lane_valid &&
    u_original.resolve_bank == u_other.resolve_bank &&
    u_original.resolve_array_hit == u_other.resolve_array_hit &&
    u_original.resolve_array_entry == u_other.resolve_array_entry &&
    u_original.resolve_distance == u_other.resolve_distance &&
    u_original.resolve_pair_bank == u_other.resolve_pair_bank &&
    u_original.resolve_pair_equal == u_other.resolve_pair_equal &&
    u_original.resolve_previous_match == u_other.resolve_previous_match &&
    u_original.conflict_unit.previous_write == u_other.conflict_unit.previous_write &&
    u_original.conflict_unit.previous_entry == u_other.conflict_unit.previous_entry &&
    u_original.conflict_unit.wrote_one == u_other.conflict_unit.wrote_one &&
    u_original.conflict_unit.wrote_two == u_other.conflict_unit.wrote_two &&
    &resolve_lane_same;

  // SAME OUTPUTS WHERE THE PACKER AND THE COUNTERS USE THEM
  logic same_outputs;

  assign same_outputs =
    pk_valid[0] == pk_valid[1] &&
    pk_index[0] == pk_index[1] &&
    pk_cleared[0] == pk_cleared[1] &&
    (!pk_valid[0] || pk_header[0] == pk_header[1]) &&
    pk_drop[0] == pk_drop[1] &&
    pk_lane_valid[0] == pk_lane_valid[1] &&
    pk_tag[0] == pk_tag[1] &&
    &output_lane_same &&
    cnt_valid[0] == cnt_valid[1] &&
    cnt_hits[0] == cnt_hits[1] &&
    cnt_literals[0] == cnt_literals[1] &&
    cnt_conflicts[0] == cnt_conflicts[1];

  // ONE STEP FROM ANY RELATED STATES
  // The job runs one cycle from any pair of states that these checks allow,
  // which includes every power-up state shared by the two copies, so a pass
  // shows that the relation holds in every later cycle. Each group of
  // registers has its own check, because a proof over all of them gave no
  // verdict in 50 minutes and each alone takes seconds.
  logic related;

  assign related = &bank_control_same && &bank_field_same && stage_same && same_outputs;

  proof_check u_check_banks (
    .equal_start (related),
    .environment (environment),
    .ok          (&bank_control_same)
  );

  for (genvar bank = 0; bank < 6; bank++) begin : check_field
    proof_check u_check (
      .equal_start (related),
      .environment (environment),
      .ok          (bank_field_same[bank])
    );
  end

  proof_check u_check_stage (
    .equal_start (related),
    .environment (environment),
    .ok          (stage_same)
  );

  proof_check u_check_outputs (
    .equal_start (related),
    .environment (environment),
    .ok          (same_outputs)
  );

endmodule
