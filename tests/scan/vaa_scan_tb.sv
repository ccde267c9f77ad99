// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module vaa_scan_tb;

  // CHAIN_COUNT, CHAIN_LENGTH, LONGEST and chain_state, written from the layout
  `include "scan_chains.svh"

  localparam realtime PERIOD = 40.0;
  localparam int PATTERN_LENGTH = 2 * LONGEST;

  logic       clk_core = 1'b0;
  logic       pclk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  always #(PERIOD / 2) clk_core = ~clk_core;
  always #(PERIOD / 2) pclk = ~pclk;

  vaa_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .cw_valid    (1'b0),
    .cw_addr     (11'd0),
    .cw_data     (64'd0),
    .det_valid   (1'b0),
    .det_ready   (),
    .det_data    (16'd0),
    .snap_tvalid (),
    .snap_tready (1'b0),
    .snap_tdata  (),
    .snap_tlast  (),
    .snap_tuser  (),
    .paddr       (12'd0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .pwdata      (32'd0),
    .prdata      (),
    .pready      (),
    .pslverr     (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  bit pattern [CHAIN_COUNT][PATTERN_LENGTH];
  int faults [CHAIN_COUNT];
  int seed = 1;
  int shown;
  logic expected;

  task automatic fault(int chain, string text);
    if (faults[chain] < 5) begin
      $display("SCAN FAIL chain %0d: %s", chain, text);
    end
    faults[chain]++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
      // The first bit differs from the fill, so a chain one flop short or long shows.
      pattern[chain][0] = 1'b1;
    end

    // Fill every chain with zeros. Inputs change on the falling edge, away from the
    // shift edge.
    @(negedge clk_core);
    scan_in = '0;
    repeat (LONGEST + 2) @(negedge clk_core);

    // Shift the pattern. After shift edge j, the flop at position i from scan_in holds
    // bit j - i, so scan_out shows bit j - length + 1.
    for (int edge_index = 0; edge_index < PATTERN_LENGTH; edge_index++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      @(negedge clk_core);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        shown = edge_index - CHAIN_LENGTH[chain] + 1;
        expected = shown >= 0 ? pattern[chain][shown] : 1'b0;
        if (scan_out[chain] !== expected) begin
          fault(chain, $sformatf("scan_out is %b after shift edge %0d, expected %b (%s)",
                                 scan_out[chain], edge_index + 1, expected,
                                 shown >= 0 ? $sformatf("pattern bit %0d", shown) : "fill"));
        end
      end

      // Order of the flops, once the pattern fills the longest chain
      if (edge_index == LONGEST - 1) begin
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
          for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
            if (chain_state[chain][position] !== pattern[chain][edge_index - position]) begin
              fault(chain, $sformatf("flop %0d from scan_in holds %b, expected pattern bit %0d (%b)",
                                     position, chain_state[chain][position], edge_index - position,
                                     pattern[chain][edge_index - position]));
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d  %4d flops  %0d shift edges checked  %s", chain, CHAIN_LENGTH[chain],
               PATTERN_LENGTH, faults[chain] ? $sformatf("FAIL (%0d faults)", faults[chain]) : "pass");
    end
    if (faults.sum() != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
