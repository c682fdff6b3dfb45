// Buffer reader that reads whole flits and the reader side of the buffer handshake.
module ftc_reader (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       advance,
  input  logic [4:0] wr_gray,          // fclk domain
  input  logic       writer_hold,      // fclk domain
  input  logic       writer_halted,    // fclk domain
  output logic [4:0] rd_gray,
  output logic       reader_hold,
  output logic       reader_halted,
  output logic       read_clk,
  output logic       read_enable,
  output logic [5:0] read_address,
  output logic       beat_valid,
  output logic [1:0] beat_index,
  output logic       first_beat_read,
  output logic       writer_hold_sync
);

  // CROSSING FROM THE WRITER
  logic [4:0] wr_sync;
  logic       writer_halted_sync;

  ftc_sync #(.WIDTH(5)) u_wr_sync (
    .clk (clk),
    .d   (wr_gray),
    .q   (wr_sync)
  );

  ftc_sync #(.WIDTH(2)) u_flag_sync (
    .clk (clk),
    .d   ({writer_hold, writer_halted}),
    .q   ({writer_hold_sync, writer_halted_sync})
  );

  // FLIT START
  logic [4:0] rd;               // binary form of rd_gray
  logic       step_wait;
  logic       waiting;
  logic       more_beats;
  logic       start;
  logic       clearing;
  logic       step;

  // The pointer is held only in Gray code, so that no second register can
  // disagree with it after power-up.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rd[i] = ^(rd_gray >> i);
    end
  end

  assign waiting = wr_sync != rd_gray;

  // Both sides in reset clear their pointers, so that a reset of both gives
  // known pointers in a four-state simulation. The writer has seen the hold
  // by then and accepts nothing, and whichever side leaves hold last steps
  // its pointer to the other's.
  assign clearing = rst & reader_hold & writer_hold_sync & writer_halted_sync;

  assign more_beats = read_enable & (read_address[1:0] != 2'd3);
  assign start = advance & ~more_beats & ~rst & ~reader_hold & ~writer_hold_sync & waiting;

  // Steps come at most every second cycle, so that the writer's synchronized
  // copy moves by one count per cycle even when cclk runs faster than fclk.
  assign step = reader_hold & writer_halted_sync & ~writer_hold_sync & waiting & ~step_wait;

  // READ STAGE
  // This gate also clocks the macros' read side, so a stall holds the beat
  // on the macro outputs.
  ftc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_enable <= 1'b0;
    end else if (more_beats) begin
      read_address[1:0] <= read_address[1:0] + 2'd1;
    end else if (start) begin
      read_enable <= 1'b1;
      read_address <= {rd[3:0], 2'd0};
    end else begin
      read_enable <= 1'b0;
    end

    beat_valid <= read_enable & ~rst;
    beat_index <= read_address[1:0];
  end

  assign first_beat_read = advance & read_enable & (read_address[1:0] == 2'd0) & ~rst;

  // READ POINTER AND HANDSHAKE
  logic       control_clk;
  logic [4:0] rd_next;
  logic [4:0] wr_binary;
  logic       step_up;
  logic [7:0] reset_age;        // cycles in reset, as a thermometer code

  // A pointer left ahead of the writer's by a clear steps down, else up.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      wr_binary[i] = ^(wr_sync >> i);
    end
  end

  assign step_up = (wr_binary - rd) <= 5'd16;

  always_comb begin
    rd_next = rd;
    if (clearing) begin
      rd_next = 5'd0;
    end else if (start | (step & step_up)) begin
      rd_next = rd + 5'd1;
    end else if (step) begin
      rd_next = rd - 5'd1;
    end
  end

  ftc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst | reset_age[0] | advance | reader_hold | reader_halted | writer_hold_sync),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    rd_gray <= rd_next ^ (rd_next >> 1);
    step_wait <= step;
    reader_halted <= writer_hold_sync;

    // The hold is raised once the writer has seen the end of the previous
    // one, so that a stale halted flag is never taken for a new one. After
    // eight cycles of reset it is raised anyway, which resolves a four-state
    // start.
    if (reader_hold) begin
      reader_hold <= rst | ~writer_halted_sync | waiting;
    end else begin
      reader_hold <= rst & (~writer_halted_sync | reset_age[7]);
    end
    reset_age <= rst ? {reset_age[6:0], 1'b1} : 8'd0;
  end

  // ASSERTIONS
  // The checks start after 32 cycles of reset. Before, the reset
  // synchronizer holds power-up garbage, and after a four-state start the
  // pointers are unknown until both sides have cleared them.
  logic       armed = 1'b0;
  logic [4:0] reset_cycles = 5'd0;
  logic [4:0] wr_sync_last;
  logic [4:0] wr_last_binary;
  logic [4:0] wr_moved;
  logic [4:0] occupancy;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd31) begin
      reset_cycles <= reset_cycles + 5'd1;
    end else begin
      armed <= 1'b1;
    end
    wr_sync_last <= wr_sync;
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      wr_last_binary[i] = ^(wr_sync_last >> i);
    end
  end

  assign wr_moved = wr_binary - wr_last_binary;
  assign occupancy = wr_binary - rd;

  write_pointer_step: assert property (
    @(posedge clk) disable iff (!armed)
    wr_moved == 5'd0 || wr_moved == 5'd1 || wr_moved == 5'd31 || (writer_hold_sync && wr_sync == 5'd0)
  );

  occupancy_limit: assert property (
    @(posedge clk) disable iff (!armed)
    rst || reader_hold || writer_hold_sync || occupancy <= 5'd16
  );

endmodule
