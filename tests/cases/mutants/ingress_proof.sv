module ingress_proof (
  input logic         clk,
  input logic         rst,
  input logic         ing_valid,
  input logic         ing_first,
  input logic [511:0] ing_data,
  input logic [4:0]   rd_gray,
  input logic         reader_hold,
  input logic         reader_halted
);

  logic         write_enable [2];
  logic [5:0]   write_address [2];
  logic [511:0] write_data [2];
  logic [4:0]   wr_gray [2];
  logic         writer_hold [2];
  logic         writer_halted [2];
  logic [5:0]   drop_gray [2];

  ftc_ingress u_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_data      (ing_data),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .wr_gray       (wr_gray[0]),
    .writer_hold   (writer_hold[0]),
    .writer_halted (writer_halted[0]),
    .rd_gray       (rd_gray),
    .reader_hold   (reader_hold),
    .reader_halted (reader_halted),
    .drop_gray     (drop_gray[0])
  );

  ftc_ingress_mutant u_mutant (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_data      (ing_data),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .wr_gray       (wr_gray[1]),
    .writer_hold   (writer_hold[1]),
    .writer_halted (writer_halted[1]),
    .rd_gray       (rd_gray),
    .reader_hold   (reader_hold),
    .reader_halted (reader_halted),
    .drop_gray     (drop_gray[1])
  );

  // SAME POWER-UP STATE
  logic equal_start;

  assign equal_start =
    u_original.in_first == u_mutant.in_first &&
    u_original.in_data == u_mutant.in_data &&
    u_original.in_valid == u_mutant.in_valid &&
    u_original.room == u_mutant.room &&
    u_original.wr_gray == u_mutant.wr_gray &&
    u_original.step_wait == u_mutant.step_wait &&
    u_original.writer_halted == u_mutant.writer_halted &&
    u_original.writer_hold == u_mutant.writer_hold &&
    u_original.reset_age == u_mutant.reset_age &&
    u_original.open == u_mutant.open &&
    u_original.beat == u_mutant.beat &&
    u_original.mark == u_mutant.mark &&
    u_original.drop_pending == u_mutant.drop_pending &&
    u_original.drop_gray == u_mutant.drop_gray &&
    u_original.u_rd_sync.stage1 == u_mutant.u_rd_sync.stage1 &&
    u_original.u_rd_sync.stage2 == u_mutant.u_rd_sync.stage2 &&
    u_original.u_flag_sync.stage1 == u_mutant.u_flag_sync.stage1 &&
    u_original.u_flag_sync.stage2 == u_mutant.u_flag_sync.stage2;

  // SAME OUTPUTS
  // The macros take the address and data only with the write enable.
  logic same_outputs;

  assign same_outputs =
    write_enable[0] == write_enable[1] &&
    (!write_enable[0] || (write_address[0] == write_address[1] && write_data[0] == write_data[1])) &&
    wr_gray[0] == wr_gray[1] &&
    writer_hold[0] == writer_hold[1] &&
    writer_halted[0] == writer_halted[1] &&
    drop_gray[0] == drop_gray[1];

  proof_check u_check (
    .equal_start (equal_start),
    .environment (1'b1),
    .ok          (same_outputs)
  );

endmodule
