// Ratio buffer from ring to mesh
//
// The pack writes closed words on clk_ring and we hand one word per mesh cycle to the ejection
// queue on clk_mesh. The write pointer lives on clk_ring and the read pointer on clk_mesh, and
// they are compared directly because every mesh edge is also a ring edge. An entry holds a word
// without its flit 0 valid bit, which is set in every word sent and so equals eject_valid.
module r2m_eject_buffer
  import r2m_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic              clk_ring,
  input  logic              clk_mesh,
  input  logic              rst_ring_n,
  input  logic              rst_mesh_n,
  input  logic              scan_en,

  // Pack side, clk_ring
  input  logic              write,
  input  logic [WORD_W-2:0] write_data,
  output logic [3:0]        used,

  // Queue side, clk_mesh
  output logic              eject_valid,
  output logic [WORD_W-1:0] eject_word
);

  logic [3:0]        write_pointer_q;
  logic [3:0]        read_pointer_q;
  logic [WORD_W-2:0] selected [DEPTH];
  logic [WORD_W-2:0] head;
  logic              not_empty;
  logic              eject_valid_q;
  logic [WORD_W-2:0] eject_word_q;

  // Write side
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      write_pointer_q <= '0;
    end else if (write) begin
      write_pointer_q <= ratio_advance(write_pointer_q, 4'(DEPTH));
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              entry_clock;
    logic [WORD_W-2:0] word_q;

    r2m_clock_gate u_gate (
      .clk(clk_ring),
      .enable(write && write_pointer_q[2:0] == 3'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word_q <= write_data;
    end

    assign selected[entry] = word_q & {(WORD_W - 1){read_pointer_q[2:0] == 3'(entry)}};
  end

  assign used = ratio_occupancy(write_pointer_q, read_pointer_q, 4'(DEPTH));

  // Read side
  assign not_empty = write_pointer_q != read_pointer_q;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | selected[entry];
    end
  end

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      read_pointer_q <= '0;
      eject_valid_q <= 1'b0;
    end else begin
      eject_valid_q <= not_empty;
      if (not_empty) begin
        read_pointer_q <= ratio_advance(read_pointer_q, 4'(DEPTH));
      end
    end
  end

  // The word register loads the head in every mesh cycle and is only meaningful with eject_valid
  always_ff @(posedge clk_mesh) begin
    eject_word_q <= head;
  end

  // Flit 0 valid comes from the eject_valid register rather than a tie cell, because a constant
  // output would leave the SRAM data pin behind it unconstrained at the top.
  assign eject_valid = eject_valid_q;
  assign eject_word = {eject_word_q[WORD_W-2:WORD_VALID0], eject_valid_q, eject_word_q[WORD_VALID0-1:0]};

endmodule
