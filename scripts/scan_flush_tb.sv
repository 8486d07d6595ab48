// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  // CHAINS, LENGTH, INVERTED and CYCLES, traced from the netlist, and its
  // top as SCAN_FLUSH_TOP
  `include "chains.svh"

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] lfsr [CHAINS];
  logic sent [CHAINS][CYCLES];
  int checked [CHAINS];
  int missed [CHAINS];
  int failures = 0;

  `SCAN_FLUSH_TOP dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .lane_valid      ('0),
    .lane_data       ('0),
    .lane_marker     (1'b0),
    .out_valid       (),
    .out_data        (),
    .out_last        (),
    .ring_clk        (clk),
    .ring_rst_n      (1'b0),
    .ring_in_data    ('0),
    .ring_in_shift   (1'b0),
    .ring_in_capture (1'b0),
    .ring_in_update  (1'b0),
    .ring_out_data   (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // shift clock, 100 MHz on both domains
  always #5 clk = ~clk;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9e37 * (chain + 1);
    end
    $display("scan flush: %0d chains, %0d shift cycles", CHAINS, CYCLES);

    // Compare each chain's output with the bit sent its length earlier, then send the next bit.
    // Bits change on the falling edge, so that the rising edge samples them settled.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (missed[chain] < 3) begin
              $display("scan flush: chain %0d at cycle %0d gives %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain]);
            end
            missed[chain]++;
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan flush: chain %0d length %0d, %0d bits checked, %0d wrong", chain, LENGTH[chain],
               checked[chain], missed[chain]);
      if (missed[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $display("scan flush: FAIL on %0d chains", failures);
      $error("scan flush failed");
    end else begin
      $display("scan flush: PASS on %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
