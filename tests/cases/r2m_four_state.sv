// Four-state driver for r2m_top: power-on reset, then every control output must stay known
`timescale 1ns / 1ps
module r2m_four_state;
  import r2m_pkg::*;

  localparam int SETTLE_CYCLES = 256;
  localparam int RESET_TIMEOUT = 2000;

  logic clk_ring = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic div_sync = 1'b0;

  // Inputs held at 0
  logic [FLIT_W-1:0] ring_in_flit = '0;
  logic [TAG_W-1:0]  ring_in_tag = '0;
  logic [19:0]       scan_in = '0;
  logic [3:0]        mesh0_tx_credit = '0;
  logic [3:0]        mesh1_tx_credit = '0;
  logic [WORD_W-1:0] mesh_rx_word = '0;
  logic              zero = 1'b0;

  // Outputs
  logic [FLIT_W-1:0] ring_out_flit [8];
  logic [TAG_W-1:0]  ring_out_tag [8];
  logic [19:0]       scan_out;
  logic              mesh0_tx_valid, mesh1_tx_valid;
  logic [1:0]        mesh0_tx_vc, mesh1_tx_vc;
  logic [WORD_W-1:0] mesh0_tx_word, mesh1_tx_word;
  logic [3:0]        mesh0_rx_credit, mesh1_rx_credit;
  logic              mesh0_link_rst, mesh1_link_rst;
  logic [31:0]       apb_prdata;
  logic              apb_pready, apb_pslverr;

  // Clocks
  always #0.5 clk_ring = ~clk_ring;
  always #5 pclk = ~pclk;

  // div_sync every eighth ring cycle, on a mesh edge at both ratios
  int ring_cycle = 0;
  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    div_sync <= (ring_cycle % 8) == 7;
  end

  r2m_top dut (
    .ring0_in_flit(ring_in_flit), .ring0_in_tag(ring_in_tag),
    .ring0_out_flit(ring_out_flit[0]), .ring0_out_tag(ring_out_tag[0]),
    .ring1_in_flit(ring_in_flit), .ring1_in_tag(ring_in_tag),
    .ring1_out_flit(ring_out_flit[1]), .ring1_out_tag(ring_out_tag[1]),
    .ring2_in_flit(ring_in_flit), .ring2_in_tag(ring_in_tag),
    .ring2_out_flit(ring_out_flit[2]), .ring2_out_tag(ring_out_tag[2]),
    .ring3_in_flit(ring_in_flit), .ring3_in_tag(ring_in_tag),
    .ring3_out_flit(ring_out_flit[3]), .ring3_out_tag(ring_out_tag[3]),
    .ring4_in_flit(ring_in_flit), .ring4_in_tag(ring_in_tag),
    .ring4_out_flit(ring_out_flit[4]), .ring4_out_tag(ring_out_tag[4]),
    .ring5_in_flit(ring_in_flit), .ring5_in_tag(ring_in_tag),
    .ring5_out_flit(ring_out_flit[5]), .ring5_out_tag(ring_out_tag[5]),
    .ring6_in_flit(ring_in_flit), .ring6_in_tag(ring_in_tag),
    .ring6_out_flit(ring_out_flit[6]), .ring6_out_tag(ring_out_tag[6]),
    .ring7_in_flit(ring_in_flit), .ring7_in_tag(ring_in_tag),
    .ring7_out_flit(ring_out_flit[7]), .ring7_out_tag(ring_out_tag[7]),
    .clk_ring(clk_ring), .div_sync(div_sync), .rst_n(rst_n),
    .scan_en(zero), .test_mode(zero), .scan_in(scan_in), .scan_out(scan_out),
    .mesh0_tx_valid(mesh0_tx_valid), .mesh0_tx_vc(mesh0_tx_vc), .mesh0_tx_word(mesh0_tx_word),
    .mesh0_tx_credit(mesh0_tx_credit), .mesh0_rx_valid(zero), .mesh0_rx_vc(2'b00),
    .mesh0_rx_word(mesh_rx_word), .mesh0_rx_credit(mesh0_rx_credit), .mesh0_link_rst(mesh0_link_rst),
    .mesh1_tx_valid(mesh1_tx_valid), .mesh1_tx_vc(mesh1_tx_vc), .mesh1_tx_word(mesh1_tx_word),
    .mesh1_tx_credit(mesh1_tx_credit), .mesh1_rx_valid(zero), .mesh1_rx_vc(2'b00),
    .mesh1_rx_word(mesh_rx_word), .mesh1_rx_credit(mesh1_rx_credit), .mesh1_link_rst(mesh1_link_rst),
    .pclk(pclk), .presetn(presetn), .apb_psel(zero), .apb_penable(zero), .apb_pwrite(zero),
    .apb_paddr(12'h000), .apb_pwdata(32'h0), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr)
  );

  // Control outputs
  // The data buses (ring*_out_flit, mesh*_tx_word, apb_prdata) are left out on purpose, because they carry
  // SRAM and slot contents that have no reset.
  localparam int CONTROLS = 19;

  string names [CONTROLS] = '{"ring0_out_tag", "ring1_out_tag", "ring2_out_tag", "ring3_out_tag",
                               "ring4_out_tag", "ring5_out_tag", "ring6_out_tag", "ring7_out_tag",
                               "scan_out", "mesh0_tx_valid", "mesh0_tx_vc", "mesh0_rx_credit",
                               "mesh0_link_rst", "mesh1_tx_valid", "mesh1_tx_vc", "mesh1_rx_credit",
                               "mesh1_link_rst", "apb_pready", "apb_pslverr"};
  logic  unknown [CONTROLS];
  bit    reported [CONTROLS];
  int    failures = 0;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      unknown[lane] = $isunknown(ring_out_tag[lane]);
    unknown[8] = $isunknown(scan_out);
    unknown[9] = $isunknown(mesh0_tx_valid);
    unknown[10] = $isunknown(mesh0_tx_vc);
    unknown[11] = $isunknown(mesh0_rx_credit);
    unknown[12] = $isunknown(mesh0_link_rst);
    unknown[13] = $isunknown(mesh1_tx_valid);
    unknown[14] = $isunknown(mesh1_tx_vc);
    unknown[15] = $isunknown(mesh1_rx_credit);
    unknown[16] = $isunknown(mesh1_link_rst);
    unknown[17] = $isunknown(apb_pready);
    unknown[18] = $isunknown(apb_pslverr);
  end

  task automatic check_outputs(input int cycle);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] && !reported[index]) begin
        $display("unknown: %s at ring cycle %0d after reset", names[index], cycle);
        reported[index] = 1'b1;
        failures++;
      end
    end
  endtask

  // Power-on reset, both resets together
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (20) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;

    fork
      wait (dut.rst_mesh_n === 1'b1);
      begin
        repeat (RESET_TIMEOUT) @(posedge clk_ring);
        $display("unknown: the core did not leave reset within %0d ring cycles", RESET_TIMEOUT);
        $display("FAIL four-state");
        $finish;
      end
    join_any
    disable fork;
    $display("core out of reset at %0t", $time);

    for (int cycle = 0; cycle < SETTLE_CYCLES; cycle++) begin
      @(negedge clk_ring);
      check_outputs(cycle);
    end

    $display("checked %0d control outputs for %0d ring cycles after reset", CONTROLS, SETTLE_CYCLES);
    if (failures == 0)
      $display("PASS four-state");
    else
      $display("FAIL four-state (%0d outputs unknown)", failures);
    $finish;
  end
endmodule
