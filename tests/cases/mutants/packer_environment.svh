  // GROUP ORDER
  // The packer takes a group only in an advancing cycle. A flit comes as
  // groups 0 to 3 in four advancing cycles in a row, four lanes each but
  // three in group 3, and the first group after a reset is a group 0.
  logic [1:0] reset_cycles = 2'd0;
  logic       in_flit;
  logic [1:0] next_index;
  logic       group_order;
  logic       environment;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flit <= 1'b0;
      next_index <= 2'd0;
    end else if (advance && pk_valid) begin
      in_flit <= pk_index != 2'd3;
      next_index <= pk_index + 2'd1;
    end
    if (reset_cycles != 2'd3)
      reset_cycles <= rst ? reset_cycles + 2'd1 : 2'd0;
  end

  assign group_order = rst || !advance ||
    (pk_valid ? pk_index == (in_flit ? next_index : 2'd0) && pk_lane_valid == {pk_index != 2'd3, 3'b111} : !in_flit);

  // two cycles of reset first
  assign environment = (reset_cycles == 2'd3 || rst) && group_order;
