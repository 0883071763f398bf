// Ratio buffer from mesh to ring
//
// The transit queue writes words on clk_mesh and the unpack reads them on clk_ring. As in the
// eject buffer, each pointer stays in its own domain and the two are compared directly. The
// unpack reads the head entry in place, so a word is freed only after its last flit is injected.
module r2m_inject_buffer
  import r2m_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic              clk_ring,
  input  logic              clk_mesh,
  input  logic              rst_ring_n,
  input  logic              rst_mesh_n,
  input  logic              scan_en,

  // Transit queue side, clk_mesh
  input  logic              inject_valid,
  input  logic [WORD_W-1:0] inject_word,
  output logic              inject_ready,

  // Unpack side, clk_ring
  input  logic              pop,
  output logic [WORD_W-2:0] head,
  output logic              filled,
  output logic              filled_after_pop
);

  logic [3:0]        write_pointer_q;
  logic [3:0]        read_pointer_q;
  logic [WORD_W-2:0] selected [DEPTH];
  logic [WORD_W-2:0] write_data;
  logic [3:0]        used;
  logic              write;
  logic              ready_q;
  logic              unused_flit0_valid;

  // Write side
  assign write = inject_valid && ready_q;
  assign used = ratio_occupancy(write_pointer_q, read_pointer_q, 4'(DEPTH));

  // Flit 0 is valid in every word that the mesh sends, so its bit is not stored
  assign write_data = {inject_word[WORD_W-1:WORD_VALID1], inject_word[WORD_VALID0-1:0]};
  assign unused_flit0_valid = inject_word[WORD_VALID0];

  // Ready misses a pop at the same edge, which can only understate the space
  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      write_pointer_q <= '0;
      ready_q <= 1'b0;
    end else if (write) begin
      write_pointer_q <= ratio_advance(write_pointer_q, 4'(DEPTH));
      ready_q <= used < 4'(DEPTH - 1);
    end else begin
      ready_q <= used < 4'(DEPTH);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic              entry_clock;
    logic [WORD_W-2:0] word_q;

    r2m_clock_gate u_gate (
      .clk(clk_mesh),
      .enable(write && write_pointer_q[2:0] == 3'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word_q <= write_data;
    end

    assign selected[entry] = word_q & {(WORD_W - 1){read_pointer_q[2:0] == 3'(entry)}};
  end

  assign inject_ready = ready_q;

  // Read side
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      read_pointer_q <= '0;
    end else if (pop) begin
      read_pointer_q <= ratio_advance(read_pointer_q, 4'(DEPTH));
    end
  end

  assign filled = write_pointer_q != read_pointer_q;
  assign filled_after_pop = write_pointer_q != ratio_advance(read_pointer_q, 4'(DEPTH));

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | selected[entry];
    end
  end

endmodule
