// Scan shift testbench for one chain of the r2m_lane netlist, with scan_en held high
`timescale 1ns / 10ps

// Clock, pattern and comparison, shared with the r2m_top testbench
module scan_shift_driver #(
  parameter int PORTS = 2
) (
  output logic             clk,
  output logic [PORTS-1:0] scan_in,
  input  logic [PORTS-1:0] scan_out
);

  localparam int MAX_BITS = 16384;

  int chain;
  int chain_length;
  int pattern_bits;
  int cycles;
  bit pattern [MAX_BITS];
  int compared = 0;
  int mismatches = 0;

  // 100 MHz
  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Pattern: a walking one, alternating bits, then a 31-bit LFSR
  task automatic make_pattern();
    logic [30:0] lfsr;
    lfsr = 31'h2545f491 ^ (chain + 1);
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      if (bit_index < 64)
        pattern[bit_index] = (bit_index % 9) == 0;
      else if (bit_index < 128)
        pattern[bit_index] = bit_index[0];
      else begin
        pattern[bit_index] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  endtask

  initial begin
    int source;
    bit inverted;

    scan_in = '0;
    if (!$value$plusargs("chain=%d", chain) || !$value$plusargs("length=%d", chain_length)) begin
      $display("FAIL scan-shift (no chain or length given)");
      $finish;
    end
    if (chain < 0 || chain >= PORTS) begin
      $display("FAIL scan-shift (no port for chain %0d)", chain);
      $finish;
    end
    pattern_bits = chain_length + 256;
    cycles = chain_length + pattern_bits;
    if (pattern_bits > MAX_BITS) begin
      $display("FAIL scan-shift (chain too long for the testbench)");
      $finish;
    end
    make_pattern();

    // Shift
    // Inputs change on the falling edge and scan_out is sampled on the next one. Every SDFHx1 gives
    // only QN, so a chain of odd length delivers the pattern inverted.
    inverted = chain_length % 2;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in[chain] = cycle < pattern_bits ? pattern[cycle] : 1'b0;
      @(negedge clk);
      source = cycle + 1 - chain_length;
      if (source >= 0 && source < pattern_bits) begin
        compared++;
        if (scan_out[chain] !== (pattern[source] ^ inverted)) begin
          if (mismatches == 0)
            $display("chain %0d: first mismatch at bit %0d, scan_out %b", chain, source, scan_out[chain]);
          mismatches++;
        end
      end
    end

    // Verdict
    $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, chain_length, compared, mismatches);
    if (mismatches == 0 && compared == pattern_bits)
      $display("PASS scan-shift chain %0d", chain);
    else
      $display("FAIL scan-shift chain %0d", chain);
    $finish;
  end

endmodule

// clk_ring and clk_mesh in phase, as the top's divider gives them in scan_shift
module r2m_lane_scan_shift;

  logic       clk;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic       low = 1'b0;

  scan_shift_driver #(.PORTS(2)) driver (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

  r2m_lane dut (
    .clk_ring(clk), .clk_mesh(clk),
    .rst_ring_n(low), .rst_mesh_n(low),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .ring_in_flit(124'd0), .ring_in_tag(12'd0), .ring_out_flit(), .ring_out_tag(),
    .cfg_eject_mask(64'd0), .cfg_inject_limit(4'd0), .cfg_pack_wait(8'd0), .cfg_reserve_period(8'd0),
    .eject_valid(), .eject_word(), .eject_credit(low),
    .inject_valid(low), .inject_word(256'd0), .inject_ready()
  );

endmodule
