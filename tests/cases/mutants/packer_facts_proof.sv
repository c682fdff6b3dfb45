module packer_facts_proof (
  input logic         clk,
  input logic         rst,
  input logic         advance,
  input logic         pk_valid,
  input logic [1:0]   pk_index,
  input logic         pk_cleared,
  input logic [15:0]  pk_header,
  input logic [7:0]   pk_drop,
  input logic [3:0]   pk_lane_valid,
  input logic [31:0]  pk_tag,
  input logic [255:0] pk_field,
  input logic [255:0] pk_other
);

  logic         word_valid;
  logic [511:0] word_data;
  logic [31:0]  word_side;

  ftc_packer u_original (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .advance       (advance),
    .pk_valid      (pk_valid),
    .pk_index      (pk_index),
    .pk_cleared    (pk_cleared),
    .pk_header     (pk_header),
    .pk_drop       (pk_drop),
    .pk_lane_valid (pk_lane_valid),
    .pk_tag        (pk_tag),
    .pk_field      (pk_field),
    .pk_other      (pk_other),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_side     (word_side)
  );

  `include "packer_environment.svh"

  `include "packer_facts.svh"

  proof_check u_check (
    .equal_start (1'b1),
    .environment (environment),
    .ok          (reset_cycles != 2'd3 || control_facts)
  );

endmodule
