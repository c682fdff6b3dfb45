// Ingress capture, flit framing and the writer side of the buffer handshake.
module ftc_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ing_valid,
  input  logic         ing_first,
  input  logic [511:0] ing_data,
  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [511:0] write_data,
  output logic [4:0]   wr_gray,
  output logic         writer_hold,
  output logic         writer_halted,
  input  logic [4:0]   rd_gray,        // cclk domain
  input  logic         reader_hold,    // cclk domain
  input  logic         reader_halted,  // cclk domain
  output logic [5:0]   drop_gray
);

  // CROSSING FROM THE READER
  logic [4:0] rd_sync;
  logic       reader_hold_sync;
  logic       reader_halted_sync;

  ftc_sync #(.WIDTH(5)) u_rd_sync (
    .clk (clk),
    .d   (rd_gray),
    .q   (rd_sync)
  );

  ftc_sync #(.WIDTH(2)) u_flag_sync (
    .clk (clk),
    .d   ({reader_hold, reader_halted}),
    .q   ({reader_hold_sync, reader_halted_sync})
  );

  logic [4:0] rd_binary;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rd_binary[i] = ^(rd_sync >> i);
    end
  end

  // CAPTURE REGISTER
  logic         data_clk;
  logic         control_clk;
  logic         in_valid;
  logic         in_first;
  logic [511:0] in_data;
  logic         drop_pending;

  ftc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (ing_valid | rst),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_first <= ing_first;
    in_data <= ing_data;
  end

  // FRAMING
  logic       open;             // an accepted flit still waits for beats
  logic [1:0] beat;             // next beat of the open flit
  logic       room;             // fewer than 15 flits wait, from the previous cycle
  logic [4:0] wr;               // binary form of wr_gray
  logic [7:0] mark;             // flits dropped since the last accepted flit
  logic       step_wait;
  logic [7:0] reset_age;        // cycles in reset, as a thermometer code
  logic       first_beat;
  logic       accept;
  logic       next_beat;
  logic       last_beat;
  logic       refused;
  logic       abandoned;

  assign first_beat = in_valid & in_first;
  assign accept = first_beat & room & ~writer_hold & ~reader_hold_sync & ~rst;
  assign next_beat = in_valid & ~in_first & open & ~reader_hold_sync & ~rst;
  assign last_beat = next_beat & (beat == 2'd3);
  assign refused = first_beat & ~accept & ~rst;

  // An open flit that the reader's hold cuts off is discarded without a count,
  // like every other flit that waits when the core is reset.
  assign abandoned = first_beat & open & ~reader_hold_sync & ~rst;

  // BUFFER WRITE
  assign write_enable = accept | next_beat;
  assign write_address = {wr[3:0], in_first ? 2'd0 : beat};
  assign write_data = {last_beat ? mark : in_data[511:504], in_data[503:0]};

  // WRITE POINTER
  logic [4:0] wr_next;
  logic       clearing;
  logic       step;
  logic       step_down;
  logic       pointers_equal;

  // The pointer is held only in Gray code, so that no second register can
  // disagree with it after power-up.
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      wr[i] = ^(wr_gray >> i);
    end
  end

  assign pointers_equal = wr_gray == rd_sync;

  // Both sides in reset clear their pointers, so that a reset of both gives
  // known pointers in a four-state simulation. The reader has seen the hold
  // by then and starts nothing, and whichever side leaves hold last steps
  // its pointer to the other's.
  assign clearing = rst & writer_hold & reader_hold_sync & reader_halted_sync;

  // Steps come at most every second cycle, so that the reader's synchronized
  // copy moves by one count per cycle even when fclk runs faster than cclk.
  assign step = writer_hold & reader_halted_sync & ~pointers_equal & ~step_wait & ~clearing;

  // A pointer left behind the reader's by a clear steps up, else down.
  assign step_down = (wr - rd_binary) <= 5'd16;

  always_comb begin
    wr_next = wr;
    if (clearing) begin
      wr_next = 5'd0;
    end else if (last_beat) begin
      wr_next = wr + 5'd1;
    end else if (step & step_down) begin
      wr_next = wr - 5'd1;
    end else if (step) begin
      wr_next = wr + 5'd1;
    end
  end

  // DROP COUNT
  logic [1:0] drops;
  logic [1:0] drops_due;
  logic [5:0] drop_count;       // binary form of drop_gray
  logic [5:0] drop_count_next;
  logic [8:0] mark_sum;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      drop_count[i] = ^(drop_gray >> i);
    end
  end

  assign drops = {1'b0, refused} + {1'b0, abandoned};
  assign drops_due = drops + {1'b0, drop_pending};
  assign drop_count_next = drop_count + {5'd0, drops_due != 2'd0};
  assign mark_sum = {1'b0, mark} + {7'd0, drops};

  // CONTROL REGISTERS
  ftc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (rst | reset_age[0] | ing_valid | in_valid | writer_hold | writer_halted | reader_hold_sync | drop_pending),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk) begin
    in_valid <= ing_valid & ~rst;
    room <= (wr_next - rd_binary) < 5'd15;
    wr_gray <= wr_next ^ (wr_next >> 1);
    step_wait <= step;
    writer_halted <= reader_hold_sync;

    // The hold is raised once the reader has seen the end of the previous
    // one, so that a stale halted flag is never taken for a new one. After
    // eight cycles of reset it is raised anyway, which resolves a four-state
    // start.
    if (writer_hold) begin
      writer_hold <= rst | ~reader_halted_sync | ~pointers_equal;
    end else begin
      writer_hold <= rst & (~reader_halted_sync | reset_age[7]);
    end
    reset_age <= rst ? {reset_age[6:0], 1'b1} : 8'd0;

    if (rst) begin
      open <= 1'b0;
      beat <= 2'd0;
    end else if (accept) begin
      open <= 1'b1;
      beat <= 2'd1;
    end else if (first_beat | reader_hold_sync) begin
      open <= 1'b0;
    end else if (next_beat) begin
      beat <= beat + 2'd1;
      open <= beat != 2'd3;
    end

    if (rst | last_beat) begin
      mark <= 8'd0;
    end else if (mark_sum[8]) begin
      mark <= 8'hFF;
    end else begin
      mark <= mark_sum[7:0];
    end

    // The dropped-flit count is held through a reset of the front end alone,
    // so that the core's copy stays valid. A count still pending when a reset
    // starts goes out in its first cycle.
    drop_pending <= (drops_due == 2'd2) & ~rst;
    if (clearing) begin
      drop_gray <= 6'd0;
    end else begin
      drop_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  // ASSERTIONS
  // The checks start after 32 cycles of reset. Before, the reset
  // synchronizer holds power-up garbage, and after a four-state start the
  // pointers are unknown until both sides have cleared them.
  logic       armed = 1'b0;
  logic [4:0] reset_cycles = 5'd0;
  logic [4:0] rd_sync_last;
  logic [4:0] rd_last_binary;
  logic [4:0] rd_moved;
  logic [4:0] occupancy;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_cycles <= 5'd0;
    end else if (reset_cycles != 5'd31) begin
      reset_cycles <= reset_cycles + 5'd1;
    end else begin
      armed <= 1'b1;
    end
    rd_sync_last <= rd_sync;
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rd_last_binary[i] = ^(rd_sync_last >> i);
    end
  end

  assign rd_moved = rd_binary - rd_last_binary;
  assign occupancy = wr - rd_binary;

  read_pointer_step: assert property (
    @(posedge clk) disable iff (!armed)
    rd_moved == 5'd0 || rd_moved == 5'd1 || rd_moved == 5'd31 || (reader_hold_sync && rd_sync == 5'd0)
  );

  occupancy_limit: assert property (
    @(posedge clk) disable iff (!armed)
    rst || writer_hold || reader_hold_sync || occupancy <= 5'd16
  );

  drop_rate: assert property (
    @(posedge clk) disable iff (!armed)
    drops_due != 2'd3
  );

endmodule
