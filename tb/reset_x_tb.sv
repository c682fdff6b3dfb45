`timescale 1ns/1fs

module reset_x_tb;

  // MINIMUM RESET LENGTHS
  localparam int CCLK_RESET_MIN = 40;
  localparam int FCLK_RESET_MIN = 40;
  localparam int RCLK_RESET_MIN = 8;

  // CLOCKS
  logic cclk = 1'b0;
  logic fclk = 1'b0;
  logic rclk = 1'b0;
  logic sclk;                          // selected only in scan mode, left at x

  always #0.5 cclk = ~cclk;
  always #0.49985 fclk = ~fclk;
  always #5.0 rclk = ~rclk;

  // DESIGN
  logic         cclk_rst_n;
  logic         fclk_rst_n;
  logic         rclk_rst_n;
  logic         ing_valid;
  logic         ing_first;             // qualified by ing_valid, left at x
  logic [511:0] ing_data;              // qualified by ing_valid, left at x
  wire          egr_valid;
  logic         egr_ready;
  wire  [511:0] egr_data;
  wire  [31:0]  egr_side;
  logic         ring_in_valid;
  logic         ring_in_write;         // qualified by ring_in_valid, left at x
  logic         ring_in_done;          // qualified by ring_in_valid, left at x
  logic [15:0]  ring_in_addr;          // qualified by ring_in_valid, left at x
  logic [31:0]  ring_in_data;          // qualified by ring_in_valid, left at x
  wire          ring_out_valid;
  wire          ring_out_write;
  wire          ring_out_done;
  wire  [15:0]  ring_out_addr;
  wire  [31:0]  ring_out_data;
  logic [3:0]   ring_node_id = 4'd3;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in;               // shift only, left at x
  wire  [15:0]  scan_out;

  ftc u_ftc (.*);

  // RESETS
  // Each pin is low from time 0 for its count of rising edges and rises in
  // the low phase that follows. A count of 0 never asserts the pin.
  // The inputs that a domain ignores in reset stay at x until the design
  // must take them: beats while fclk_rst_n is low, egr_ready and ring words
  // up to the third rising edge after their pin rises.
  int cclk_reset_cycles = CCLK_RESET_MIN;
  int fclk_reset_cycles = FCLK_RESET_MIN;
  int rclk_reset_cycles = RCLK_RESET_MIN;
  int cclk_since_release = -1;          // rising edges after the pin rose
  int rclk_since_release = -1;

  initial begin
    void'($value$plusargs("cclk_reset_cycles=%d", cclk_reset_cycles));
    egr_ready = 1'bx;
    cclk_rst_n = cclk_reset_cycles == 0;
    repeat (cclk_reset_cycles) @(posedge cclk);
    @(negedge cclk);
    cclk_rst_n = 1'b1;
    cclk_since_release = 0;
    repeat (3) @(posedge cclk);
    @(negedge cclk);
    egr_ready = 1'b1;
  end

  initial begin
    void'($value$plusargs("fclk_reset_cycles=%d", fclk_reset_cycles));
    ing_valid = fclk_reset_cycles == 0 ? 1'b0 : 1'bx;
    fclk_rst_n = fclk_reset_cycles == 0;
    repeat (fclk_reset_cycles) @(posedge fclk);
    @(negedge fclk);
    fclk_rst_n = 1'b1;
    ing_valid = 1'b0;
  end

  initial begin
    void'($value$plusargs("rclk_reset_cycles=%d", rclk_reset_cycles));
    ring_in_valid = 1'bx;
    rclk_rst_n = rclk_reset_cycles == 0;
    repeat (rclk_reset_cycles) @(posedge rclk);
    @(negedge rclk);
    rclk_rst_n = 1'b1;
    rclk_since_release = 0;
    repeat (3) @(posedge rclk);
    @(negedge rclk);
    ring_in_valid = 1'b0;
  end

  int cclk_edges;
  int rclk_edges;

  always @(posedge cclk) begin
    cclk_edges++;
    if (cclk_since_release >= 0)
      cclk_since_release++;
  end

  always @(posedge rclk) begin
    rclk_edges++;
    if (rclk_since_release >= 0)
      rclk_since_release++;
  end

  // CONTROL OUTPUTS
  // Each output is sampled in the middle of every cycle of its clock, from
  // the first cycle in which it must be known. The ring's write and done
  // bits steer the next node's access, so they are checked like its valid
  // bit. The data and side-band buses are qualified by their valid bit, and
  // scan_out is defined in shift only, so these may stay at x.
  localparam int OUTPUTS = 4;
  localparam int EGR_VALID = 0;
  localparam int RING_OUT_VALID = 1;
  localparam int RING_OUT_WRITE = 2;
  localparam int RING_OUT_DONE = 3;

  string   output_name [OUTPUTS] = '{"egr_valid", "ring_out_valid", "ring_out_write", "ring_out_done"};
  string   output_rule [OUTPUTS] = '{"0", "0", "0 or 1", "0 or 1"};
  realtime checked_from [OUTPUTS];
  int      samples [OUTPUTS];
  int      failures [OUTPUTS];

  function automatic string reset_phase(int since_release);
    return since_release >= 3 ? "after reset" : "in reset";
  endfunction

  function automatic void check(int index, logic value, bit must_be_low, string when);
    if (samples[index] == 0)
      checked_from[index] = $realtime;
    samples[index]++;
    if ($isunknown(value) || (must_be_low && value)) begin
      if (failures[index] == 0)
        $error("reset_x: %s is %b at %t, %s, where it must be %s",
               output_name[index], value, $realtime, when, output_rule[index]);
      failures[index]++;
    end
  endfunction

  // egr_valid must fall within four cycles of the pin and then stays 0,
  // since no beat is offered. ring_out_valid must be 0 once rclk has been in
  // reset for its minimum length, and stays 0 since no ring word is offered.
  always @(negedge cclk) begin
    if (cclk_edges >= 4)
      check(EGR_VALID, egr_valid, 1'b1, reset_phase(cclk_since_release));
  end

  always @(negedge rclk) begin
    if (rclk_edges >= RCLK_RESET_MIN) begin
      check(RING_OUT_VALID, ring_out_valid, 1'b1, reset_phase(rclk_since_release));
      check(RING_OUT_WRITE, ring_out_write, 1'b0, reset_phase(rclk_since_release));
      check(RING_OUT_DONE, ring_out_done, 1'b0, reset_phase(rclk_since_release));
    end
  end

  // RUN
  int run_cycles = 600;
  int failed_outputs;

  initial begin
    $timeformat(-9, 3, " ns", 10);
    void'($value$plusargs("run_cycles=%d", run_cycles));
    repeat (run_cycles) @(posedge cclk);
    #0.75;

    $display("reset_x: resets of %0d cclk, %0d fclk and %0d rclk cycles",
             cclk_reset_cycles, fclk_reset_cycles, rclk_reset_cycles);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("reset_x: %s must be %s from %t, %0d samples, %0d failed",
               output_name[index], output_rule[index], checked_from[index],
               samples[index], failures[index]);
      if (failures[index] != 0 || samples[index] == 0)
        failed_outputs++;
    end

    if (failed_outputs != 0)
      $fatal(1, "reset_x: FAIL, %0d of %0d control outputs", failed_outputs, OUTPUTS);
    $display("reset_x: PASS, %0d control outputs known after reset", OUTPUTS);
    $finish;
  end

endmodule
