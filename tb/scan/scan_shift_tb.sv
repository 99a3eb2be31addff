// Scan shift harness for one level's netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CLOCKS = `SCAN_CLOCKS;

  logic [CLOCKS-1:0] clock;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Every clock runs at 100 MHz, clock i rising 3 ns after clock i-1. Each
  // rises exactly once between two shift points, which fall 7.5 ns into the
  // period, so a chain moves one bit per period whichever clock it takes.
  for (genvar i = 0; i < CLOCKS; i++) begin : g_clock
    initial begin
      clock[i] = 1'b0;
      #(3.0 * i);
      forever begin
        clock[i] = 1'b1;
        #5.0;
        clock[i] = 1'b0;
        #5.0;
      end
    end
  end

  // Level under test, as scripts/scan_shift.py connects it
  `include "scan_shift_dut.svh"

  // Shift
  int pattern_file;
  int sample_file;
  int cycles;
  int cycle;
  logic [CHAINS-1:0] next_in;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN SHIFT: no +cycles");
    end
    pattern_file = $fopen("pattern.hex", "r");
    sample_file = $fopen("sample.hex", "w");
    if (pattern_file == 0 || sample_file == 0) begin
      $fatal(1, "SCAN SHIFT: pattern.hex or sample.hex cannot be opened");
    end
    scan_in = '0;

    #7.5;
    for (cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(sample_file, "%h\n", scan_out);
      if ($fscanf(pattern_file, "%h\n", next_in) != 1) begin
        $fatal(1, "SCAN SHIFT: pattern.hex ends at cycle %0d", cycle);
      end
      scan_in = next_in;
      #10.0;
    end

    $fclose(sample_file);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
