module buffer_13_proof (
  input logic          clk,
  input logic          rst,
  input logic          advance,
  input logic [5:0]    wr_gray,
  input logic          writer_hold,
  input logic          writer_halted,
  input logic          settings_wanted,
  input logic [63:0]   macro_word,
  input logic [511:64] other_data,
  input logic          cfg_pending,
  input logic [5:0]    cfg_enable,
  input logic [47:0]   cfg_map
);

  // READER
  // The reader does not see the beat data, so the two copies share it.
  logic       read_clk;
  logic       read_enable;
  logic [6:0] read_address;
  logic       beat_valid;
  logic [1:0] beat_index;
  logic [5:0] rd_gray;
  logic       reader_hold;
  logic       reader_halted;
  logic       first_beat_read;
  logic       writer_hold_sync;

  ftc_reader u_reader (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .advance          (advance),
    .wr_gray          (wr_gray),
    .writer_hold      (writer_hold),
    .writer_halted    (writer_halted),
    .settings_wanted  (settings_wanted),
    .rd_gray          (rd_gray),
    .reader_hold      (reader_hold),
    .reader_halted    (reader_halted),
    .read_clk         (read_clk),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .first_beat_read  (first_beat_read),
    .writer_hold_sync (writer_hold_sync)
  );

  // MACRO 0
  // Both copies read the same memory, and any word can sit at the read
  // address. The mutant reads at every edge of the read clock.
  logic [63:0] read_data [2];

  macro_read_port u_original_macro (
    .read_clk    (read_clk),
    .read_enable (read_enable),
    .word        (macro_word),
    .read_data   (read_data[0])
  );

  macro_read_port u_mutant_macro (
    .read_clk    (read_clk),
`ifdef READ_STUCK_LOW
    .read_enable (1'b0),
`else
    .read_enable (1'b1),
`endif
    .word        (macro_word),
    .read_data   (read_data[1])
  );

  // PARSERS
  logic         cfg_taken [2];
  logic         grp_valid [2];
  logic [1:0]   grp_index [2];
  logic         grp_cleared [2];
  logic [15:0]  grp_header [2];
  logic [7:0]   grp_drop [2];
  logic [3:0]   lane_valid [2];
  logic [11:0]  lane_type [2];
  logic [255:0] lane_field [2];
  logic [255:0] lane_other [2];
  logic         flit_loss [2];

  ftc_slot_parser u_original (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .advance     (advance),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .beat_data   ({other_data, read_data[0]}),
    .cfg_pending (cfg_pending),
    .cfg_enable  (cfg_enable),
    .cfg_map     (cfg_map),
    .cfg_taken   (cfg_taken[0]),
    .grp_valid   (grp_valid[0]),
    .grp_index   (grp_index[0]),
    .grp_cleared (grp_cleared[0]),
    .grp_header  (grp_header[0]),
    .grp_drop    (grp_drop[0]),
    .lane_valid  (lane_valid[0]),
    .lane_type   (lane_type[0]),
    .lane_field  (lane_field[0]),
    .lane_other  (lane_other[0]),
    .flit_loss   (flit_loss[0])
  );

  ftc_slot_parser u_mutant (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .advance     (advance),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .beat_data   ({other_data, read_data[1]}),
    .cfg_pending (cfg_pending),
    .cfg_enable  (cfg_enable),
    .cfg_map     (cfg_map),
    .cfg_taken   (cfg_taken[1]),
    .grp_valid   (grp_valid[1]),
    .grp_index   (grp_index[1]),
    .grp_cleared (grp_cleared[1]),
    .grp_header  (grp_header[1]),
    .grp_drop    (grp_drop[1]),
    .lane_valid  (lane_valid[1]),
    .lane_type   (lane_type[1]),
    .lane_field  (lane_field[1]),
    .lane_other  (lane_other[1]),
    .flit_loss   (flit_loss[1])
  );

  // SAME POWER-UP STATE
  logic equal_start;

  assign equal_start =
    read_data[0] == read_data[1] &&
    u_original.held_valid == u_mutant.held_valid &&
    u_original.held_index == u_mutant.held_index &&
    u_original.held_data == u_mutant.held_data &&
    u_original.active_map == u_mutant.active_map &&
    u_original.active_enable == u_mutant.active_enable &&
    u_original.clear_due == u_mutant.clear_due &&
    grp_valid[0] == grp_valid[1] &&
    grp_index[0] == grp_index[1] &&
    grp_cleared[0] == grp_cleared[1] &&
    grp_header[0] == grp_header[1] &&
    grp_drop[0] == grp_drop[1] &&
    lane_valid[0] == lane_valid[1] &&
    lane_type[0] == lane_type[1] &&
    lane_field[0] == lane_field[1] &&
    lane_other[0] == lane_other[1];

  // SAME GROUPS WHERE THE DICTIONARY USES THEM
  // The dictionary reads a lane's type and data only in a valid group and a
  // valid lane. Beat data counts only with beat_valid.
  logic [3:0] lane_same;
  logic       same_outputs;

  for (genvar lane = 0; lane < 4; lane++) begin : same_lane
    assign lane_same[lane] = !(grp_valid[0] && lane_valid[0][lane]) || (
      lane_type[0][3 * lane +: 3] == lane_type[1][3 * lane +: 3] &&
      lane_field[0][64 * lane +: 64] == lane_field[1][64 * lane +: 64] &&
      lane_other[0][64 * lane +: 64] == lane_other[1][64 * lane +: 64]);
  end

  assign same_outputs =
    cfg_taken[0] == cfg_taken[1] &&
    flit_loss[0] == flit_loss[1] &&
    grp_valid[0] == grp_valid[1] &&
    grp_index[0] == grp_index[1] &&
    grp_cleared[0] == grp_cleared[1] &&
    grp_drop[0] == grp_drop[1] &&
    lane_valid[0] == lane_valid[1] &&
    (!grp_valid[0] || grp_header[0] == grp_header[1]) &&
    &lane_same &&
    (!beat_valid || read_data[0] == read_data[1]) &&
    (!u_original.held_valid || u_original.held_data == u_mutant.held_data);

  proof_check u_check (
    .equal_start (equal_start),
    .environment (1'b1),
    .ok          (same_outputs)
  );

endmodule
