`timescale 1ns / 1ps

module scan_tb;

  `include "chains.svh"

  localparam int CHECKED = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // shift at 100 MHz
  always #5 clk = ~clk;

  int longest;
  int cycles;
  logic pattern [CHAINS][];
  int errors [CHAINS];
  int compared [CHAINS];
  int wrong;

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    cycles = longest + CHECKED;

    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
      end
    end

    // bit n enters before rising edge n and leaves a chain of L flops just before edge n + L
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      foreach (pattern[chain]) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #2.5;
      foreach (pattern[chain]) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            errors[chain]++;
          end
        end
      end
    end

    foreach (errors[chain]) begin
      if (errors[chain] != 0) begin
        $error("chain %0d: %0d flops, %0d of %0d bits wrong", chain, LENGTH[chain], errors[chain], compared[chain]);
      end
    end
    wrong = errors.sum() with (int'(item != 0));
    $display("scan shift: %0d chains, %0d cycles, %0d chains wrong", CHAINS, cycles, wrong);
    if (wrong != 0) begin
      $fatal(1, "scan shift: patterns lost");
    end
    $finish;
  end

endmodule
