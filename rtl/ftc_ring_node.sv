// Register ring node with the block's registers and the ring side of the command crossing.
module ftc_ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_done,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_done,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic [3:0]  ring_node_id,
  output logic        cmd_toggle,
  output logic        cmd_apply,
  output logic        cmd_snapshot,
  output logic [5:0]  cmd_enable,
  output logic [47:0] cmd_map,
  input  logic        ack_toggle,      // cclk domain
  input  logic [47:0] snap_hit,        // cclk domain, held
  input  logic [47:0] snap_literal,    // cclk domain, held
  input  logic [47:0] snap_conflict,   // cclk domain, held
  input  logic [47:0] snap_drop,       // cclk domain, held
  input  logic        core_in_reset,   // cclk domain
  output logic        ring_in_reset
);

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h001;
  localparam logic [11:0] SLOT_MAP0 = 12'h002;
  localparam logic [11:0] SLOT_MAP1 = 12'h003;
  localparam logic [11:0] COMMAND = 12'h004;
  localparam logic [11:0] STATUS = 12'h005;
  localparam logic [11:0] HIT_LO = 12'h008;
  localparam logic [11:0] HIT_HI = 12'h009;
  localparam logic [11:0] LITERAL_LO = 12'h00A;
  localparam logic [11:0] LITERAL_HI = 12'h00B;
  localparam logic [11:0] CONFLICT_LO = 12'h00C;
  localparam logic [11:0] CONFLICT_HI = 12'h00D;
  localparam logic [11:0] DROP_LO = 12'h00E;
  localparam logic [11:0] DROP_HI = 12'h00F;

  localparam logic [31:0] IDENTITY = 32'h4654_4301;
  localparam logic [5:0] CONTROL_RESET = 6'h3F;
  localparam logic [23:0] SLOT_MAP0_RESET = 24'hDAC688;
  localparam logic [23:0] SLOT_MAP1_RESET = 24'hDB6DB6;

  // CROSSING FROM THE CORE
  logic ack_sync;
  logic core_in_reset_sync;
  logic busy;

  ftc_sync #(.WIDTH(2)) u_core_sync (
    .clk (clk),
    .d   ({ack_toggle, core_in_reset}),
    .q   ({ack_sync, core_in_reset_sync})
  );

  assign busy = cmd_toggle != ack_sync;

  // ACCESS DECODE
  logic        access;
  logic        write;
  logic [11:0] offset;

  assign access = ring_in_valid & ~ring_in_done & (ring_in_addr[15:12] == ring_node_id) & ~rst;
  assign write = access & ring_in_write;
  assign offset = ring_in_addr[11:0];

  // SETTINGS
  logic        settings_clk;
  logic        settings_write;
  logic [5:0]  control;
  logic [23:0] slot_map0;
  logic [23:0] slot_map1;

  assign settings_write = write & ((offset == CONTROL) | (offset == SLOT_MAP0) | (offset == SLOT_MAP1));

  ftc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_write | rst),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (rst) begin
      control <= CONTROL_RESET;
      slot_map0 <= SLOT_MAP0_RESET;
      slot_map1 <= SLOT_MAP1_RESET;
    end else begin
      if (offset == CONTROL) begin
        control <= ring_in_data[5:0];
      end
      if (offset == SLOT_MAP0) begin
        slot_map0 <= ring_in_data[23:0];
      end
      if (offset == SLOT_MAP1) begin
        slot_map1 <= ring_in_data[23:0];
      end
    end
  end

  // COMMAND
  // The held bits and settings stay unchanged from the toggle change until
  // the acknowledge returns, so the core samples them without a synchronizer.
  logic command_clk;
  logic command;
  logic snapshot_taken;      // a snapshot was requested since the ring reset

  assign command = write & (offset == COMMAND) & (ring_in_data[0] | ring_in_data[1]) & ~busy;

  ftc_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command | rst),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  // In reset the toggle follows the acknowledge, which ends a request in
  // flight, and it is cleared only while the core is in reset too. When the
  // core has already answered that request, the two toggles chase each other
  // until the reset ends. Each such request reaches the core with both
  // command bits at 0 and has no effect.
  always_ff @(posedge command_clk) begin
    if (rst) begin
      cmd_toggle <= ack_sync & ~core_in_reset_sync;
      cmd_apply <= 1'b0;
      cmd_snapshot <= 1'b0;
      snapshot_taken <= 1'b0;
    end else begin
      cmd_toggle <= ~cmd_toggle;
      cmd_apply <= ring_in_data[0];
      cmd_snapshot <= ring_in_data[1];
      cmd_enable <= control;
      cmd_map <= {slot_map1, slot_map0};
      snapshot_taken <= snapshot_taken | ring_in_data[1];
    end
  end

  // STATUS
  logic status_clk;
  logic reset_seen;
  logic status_clear;

  assign status_clear = write & (offset == STATUS) & ring_in_data[2];

  ftc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (core_in_reset_sync | status_clear | rst),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  // The flag stays set through a ring reset, so that a core reset that
  // overlaps one is still reported.
  always_ff @(posedge status_clk) begin
    reset_seen <= core_in_reset_sync | (reset_seen & ~status_clear);
  end

  // RESET FLAG
  logic reset_flag_clk;

  ftc_clock_gate u_reset_flag_gate (
    .clk         (clk),
    .enable      (ring_in_reset | rst),
    .test_enable (scan_en),
    .gclk        (reset_flag_clk)
  );

  always_ff @(posedge reset_flag_clk) begin
    ring_in_reset <= rst;
  end

  // READ DATA
  // The snapshot is read straight from the core's held registers, and only
  // while no command is in flight, since a snapshot command changes them.
  logic        snapshot_readable;
  logic [31:0] read_data;

  assign snapshot_readable = snapshot_taken & ~busy;

  always_comb begin
    read_data = 32'd0;
    case (offset)
      ID:          read_data = IDENTITY;
      CONTROL:     read_data = {26'd0, control};
      SLOT_MAP0:   read_data = {8'd0, slot_map0};
      SLOT_MAP1:   read_data = {8'd0, slot_map1};
      STATUS:      read_data = {29'd0, reset_seen | core_in_reset_sync, core_in_reset_sync, busy};
      HIT_LO:      read_data = snap_hit[31:0];
      HIT_HI:      read_data = {16'd0, snap_hit[47:32]};
      LITERAL_LO:  read_data = snap_literal[31:0];
      LITERAL_HI:  read_data = {16'd0, snap_literal[47:32]};
      CONFLICT_LO: read_data = snap_conflict[31:0];
      CONFLICT_HI: read_data = {16'd0, snap_conflict[47:32]};
      DROP_LO:     read_data = snap_drop[31:0];
      DROP_HI:     read_data = {16'd0, snap_drop[47:32]};
      default:     read_data = 32'd0;
    endcase
    if (offset[3] & ~snapshot_readable) begin
      read_data = 32'd0;
    end
  end

  // RING WORD
  logic valid_clk;
  logic word_clk;

  ftc_clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (ring_in_valid | ring_out_valid | rst),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    ring_out_valid <= ring_in_valid & ~rst;
  end

  // An invalid word leaves the other fields as they were. Reset clears write
  // and done, so that no control bit of the word is unknown after reset.
  ftc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (ring_in_valid | rst),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      ring_out_write <= 1'b0;
      ring_out_done <= 1'b0;
    end else if (ring_in_valid) begin
      ring_out_write <= ring_in_write;
      ring_out_done <= ring_in_done | access;
    end
  end

  always_ff @(posedge word_clk) begin
    if (ring_in_valid) begin
      ring_out_addr <= ring_in_addr;
      ring_out_data <= (access & ~ring_in_write) ? read_data : ring_in_data;
    end
  end

endmodule
