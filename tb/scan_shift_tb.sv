`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int MARGIN = 200;
  localparam int EDGES = LONGEST_CHAIN + MARGIN;

  // PORTS
  logic sclk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  ftc dut (
    .cclk(1'b0),
    .fclk(1'b0),
    .rclk(1'b0),
    .sclk(sclk),
    .cclk_rst_n(1'b1),
    .fclk_rst_n(1'b1),
    .rclk_rst_n(1'b1),
    .ing_valid(1'b0),
    .ing_first(1'b0),
    .ing_data('0),
    .egr_valid(),
    .egr_ready(1'b1),
    .egr_data(),
    .egr_side(),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_done(1'b0),
    .ring_in_addr('0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_done(),
    .ring_out_addr(),
    .ring_out_data(),
    .ring_node_id(4'd0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) sclk = ~sclk;

  initial begin
    #(PERIOD * (EDGES + 10));
    $fatal(1, "SCAN SHIFT FAIL: the shift did not finish in %0d periods", EDGES + 10);
  end

  // RECORDS
  bit sent [CHAINS][EDGES];
  logic seen [CHAINS][EDGES + 1];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int early [CHAINS];
  int misplaced [CHAINS];
  bit out_of_place [ELEMENTS];

  // Returns the first length and polarity that explain every known output
  // bit of a chain, or 0 where none does.
  function automatic int shifts_as(int chain, output bit inverted);
    for (int length = 1; length <= EDGES - MARGIN / 2; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int agreed = 0;
        bit differs = 1'b0;
        for (int edge_count = length; edge_count <= EDGES; edge_count++) begin
          if ($isunknown(seen[chain][edge_count])) continue;
          if (seen[chain][edge_count] !== (sent[chain][edge_count - length] ^ polarity[0])) begin
            differs = 1'b1;
            break;
          end
          agreed++;
        end
        if (!differs && agreed >= MARGIN / 2) begin
          inverted = polarity[0];
          return length;
        end
      end
    end
    return 0;
  endfunction

  // SHIFT
  // Bit k enters at rising edge k + 1. After edge e a cell at depth d, the
  // number of flops up to it, holds bit e - d, inverted d times. Every flop
  // starts unknown, so a chain's output must stay unknown until edge n for n
  // flops. Values are read a quarter period after the falling edge, when the
  // lockup latches have opened and every chain has settled.
  task automatic check_output(int chain, int edge_count);
    int length = CHAIN_FLOPS[chain];
    logic expected;

    seen[chain][edge_count] = scan_out[chain];
    if (edge_count < length) begin
      if (!$isunknown(scan_out[chain])) begin
        if (early[chain] == 0) begin
          $error("chain %0d is known at scan_out[%0d] after edge %0d, before its %0d flops are full", chain, chain, edge_count, length);
        end
        early[chain]++;
      end
      return;
    end
    expected = sent[chain][edge_count - length] ^ CHAIN_INVERTS[chain];
    compared[chain]++;
    if ($isunknown(scan_out[chain])) begin
      if (unknown[chain] == 0) begin
        $error("chain %0d is unknown at scan_out[%0d] after edge %0d, when it should be full", chain, chain, edge_count);
      end
      unknown[chain]++;
    end else if (scan_out[chain] !== expected) begin
      if (wrong[chain] == 0) begin
        $error("chain %0d does not shift as listed: scan_out[%0d] is %b after edge %0d, expected %b", chain, chain, scan_out[chain], edge_count, expected);
      end
      wrong[chain]++;
    end
  endtask

  // Once every chain is full, each listed cell must hold the bit of its depth.
  task automatic check_elements(int edge_count);
    for (int element = 0; element < ELEMENTS; element++) begin
      int chain = ELEMENT_CHAIN[element];
      int depth = ELEMENT_DEPTH[element];
      logic expected = sent[chain][edge_count - depth] ^ depth[0];

      if (element_value[element] !== expected && !out_of_place[element]) begin
        if (misplaced[chain] == 0) begin
          $error("chain %0d position %0d (%s) holds %b after edge %0d, expected %b", chain, ELEMENT_POSITION[element], ELEMENT_NAME[element], element_value[element], edge_count, expected);
        end
        out_of_place[element] = 1'b1;
        misplaced[chain]++;
      end
    end
  endtask

  initial begin
    int failures;

    if (CHAINS != $bits(scan_in)) begin
      $fatal(1, "scan shift: the chain list has %0d chains, the netlist %0d scan inputs", CHAINS, $bits(scan_in));
    end

    for (int edge_count = 1; edge_count <= EDGES; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][edge_count - 1] = 1'($urandom_range(1));
        scan_in[chain] = sent[chain][edge_count - 1];
      end
      @(posedge sclk);
      @(negedge sclk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, edge_count);
      end
      if (edge_count >= LONGEST_CHAIN) begin
        check_elements(edge_count);
      end
    end

    // SUMMARY
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string result = "pass";
      automatic int length;
      automatic bit inverted;

      if (wrong[chain] || unknown[chain] || early[chain] || misplaced[chain]) begin
        failures++;
        result = $sformatf("FAIL, %0d bits wrong, %0d unknown, %0d early, %0d cells out of place", wrong[chain], unknown[chain], early[chain], misplaced[chain]);
        length = shifts_as(chain, inverted);
        if (length) begin
          result = {result, $sformatf(", shifts as %0d flops %s", length, inverted ? "inverted" : "not inverted")};
        end else begin
          result = {result, ", no length explains the output"};
        end
      end
      $display("chain %2d: %0d flops, %0d lockup %s, %s, %0d bits compared: %s", chain, CHAIN_FLOPS[chain], CHAIN_LATCHES[chain], CHAIN_LATCHES[chain] == 1 ? "latch" : "latches", CHAIN_INVERTS[chain] ? "inverted" : "not inverted", compared[chain], result);
    end
    if (failures) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, EDGES);
    $finish;
  end

endmodule
