// Ejection queue: 64 mesh words in one single-port SRAM clocked by clk_ring, with pointers, head register and
// credits on clk_mesh. In each mesh cycle we write at the ring edge one ring cycle after the mesh edge and read
// at the edge that is also the next mesh edge.
// The SRAM output keeps the word at load_pointer_q until the head register takes it, so we can read the word
// behind it before we know whether the head leaves, and read it again when that guess turns out wrong. The head's
// route is looked up again in every mesh cycle, so a waiting head follows a route-table write.
module r2m_queue
  import r2m_pkg::*;
(
  input  logic               clk_ring,
  input  logic               clk_mesh,
  input  logic               rst_ring_n,
  input  logic               rst_mesh_n,
  input  logic               scan_en,

  // Divider phase, clk_ring
  input  logic               phase_first,
  input  logic               phase_second,
  input  logic               phase_last,
  input  logic               phase_last_next,

  // Writes, clk_mesh
  input  logic               write_first,
  input  logic [WORD_W-1:0]  write_word,

  // Route lookups of the word on the SRAM output and of the head, clk_ring
  output logic [DEST_W-1:0]  load_dest,
  output logic [DEST_W-1:0]  head_dest,
  input  logic [1:0]         load_route,
  input  logic [1:0]         head_route,

  // Head, clk_mesh
  input  logic               head_taken,
  output logic [1:0]         head_valid,
  output logic [1:0]         head_valid_next,
  output logic [WORD_W-1:0]  head_word,
  output logic               credit_toggle,
  output logic               route_error
);

  logic [6:0]        write_pointer_q;
  logic [6:0]        load_pointer_q;
  logic              read_valid_q;
  logic [1:0]        head_valid_q;
  logic [1:0]        head_valid_d;
  logic              head_wrong_d;
  logic [WORD_W-1:0] head_word_q;
  logic              head_wrong_q;
  logic              route_error_q;
  logic              head_clk;
  logic              read_enable_q;
  logic [5:0]        read_address_q;

  logic [6:0]        write_pointer_next;
  logic [6:0]        stored;
  logic              head_free;
  logic              load;
  logic              read_now;
  logic              sram_ce;
  logic              sram_we;
  logic [5:0]        sram_address;
  logic [WORD_W-1:0] sram_read_word;
  logic              load_target;
  logic              load_wrong_route;
  logic              head_target;
  logic              head_wrong_route;

  // Occupancy
  assign write_pointer_next = write_pointer_q + {6'd0, write_first};
  assign stored = write_pointer_next - load_pointer_q;
  assign head_free = ~|head_valid_q | head_taken;
  assign load = read_valid_q & head_free;

  // Read choice
  // The allocator decides too late for the SRAM pins, so while the output holds a word we fetch the next
  // one at every mesh edge.
  assign read_now = read_valid_q ? stored > 7'd1 : stored != 7'd0;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n)
      read_enable_q <= 1'b0;
    else
      read_enable_q <= read_now;
  end

  always_ff @(posedge clk_ring) begin
    read_address_q <= load_pointer_q[5:0] + {5'd0, read_valid_q};
  end

  // Local copies of the divider's phase
  // The SRAM's enables and address select come from copies of the phase kept beside the queue, fed by the
  // divider's phase_last_next alone (r2m_phase_copy), as the crossbar's taps and the route-table copies keep
  // theirs. From the divider's own flops, the eighth top run's worst setup path ran from phase_second across
  // about 100 um of wire and the SRAM's hold cells to u_tq1's address. The copies have no reset and follow
  // the divider's phase while it runs undisturbed, which it does outside a core reset.
  logic phase_first_q;
  logic phase_second_q;
  logic phase_last_q;

  r2m_phase_copy u_phase (
    .clk_ring(clk_ring),
    .phase_last_next(phase_last_next),
    .phase_first_copy(phase_first_q),
    .phase_second_copy(phase_second_q),
    .phase_last_copy(phase_last_q)
  );

  // A div_sync in a core reset moves the divider's phase, and the copies take up to three ring cycles to
  // follow, the last of them after the core has left reset; a scan shift loads unrelated values into both.
  // The check therefore starts three ring cycles after a core reset that came after any shift. The core
  // writes no SRAM until a mesh edge after rst_mesh_n has risen, and reads none before a write. The flags are
  // read by the assertion alone, so synthesis removes them.
  bit       ring_reset_seen = 1'b0;
  bit [2:0] ring_running = 3'b000;

  // From a random start the divider can release the core for a cycle before the synchronized rst_n
  // arrives, so a reset counts only once it has lasted three ring cycles.
  bit [2:0] ring_held = 3'b000;

  always @(posedge clk_ring) begin
    if (scan_en)
      ring_reset_seen <= 1'b0;
    else if (ring_held[2])
      ring_reset_seen <= 1'b1;
    ring_held <= rst_ring_n ? 3'b000 : {ring_held[1:0], 1'b1};
    ring_running <= rst_ring_n ? {ring_running[1:0], 1'b1} : 3'b000;
  end

  queue_phase_equal: assert property (
    @(posedge clk_ring) disable iff (scan_en || !rst_ring_n || !ring_reset_seen || !ring_running[2])
      {phase_first_q, phase_second_q, phase_last_q} == {phase_first, phase_second, phase_last}
  );

  // SRAM pins
  assign sram_we = phase_first_q & write_first;
  assign sram_ce = sram_we | (phase_last_q & read_enable_q);
  assign sram_address = phase_first_q ? write_pointer_q[5:0] : read_address_q;

  // The constraints give every path from the read word to clk_mesh a whole mesh cycle, which is safe only
  // while reads fall on ring edges that are also mesh edges.
  read_at_mesh_edge: assert property (
    @(posedge clk_ring) disable iff (scan_en || !rst_ring_n || !ring_reset_seen) !sram_ce || sram_we || phase_last
  );

  r2m_sram_64x256 u_sram (
    .clk(clk_ring),
    .scan_en(scan_en),
    .chip_enable(sram_ce),
    .write_enable(sram_we),
    .address(sram_address),
    .write_data(write_word),
    .read_data(sram_read_word)
  );

  // Route lookups for the word being loaded and for the waiting head
  // Both are made in parallel, because load depends on the allocator's late grant.
  assign load_dest = sram_read_word[WORD_DEST_LO +: DEST_W];
  assign head_dest = head_word_q[WORD_DEST_LO +: DEST_W];

  assign load_target = load_route == ROUTE_PORT1;
  assign load_wrong_route = load_route == ROUTE_CW || load_route == ROUTE_CCW;
  assign head_target = head_route == ROUTE_PORT1;
  assign head_wrong_route = head_route == ROUTE_CW || head_route == ROUTE_CCW;

  // Next head
  // The allocators decide from this one mesh cycle ahead.
  always_comb begin
    head_valid_d = head_valid_q;
    head_wrong_d = head_wrong_q;
    if (load) begin
      head_valid_d = load_target ? 2'b10 : 2'b01;
      head_wrong_d = load_wrong_route;
    end else if (head_taken) begin
      head_valid_d = 2'b00;
      head_wrong_d = 1'b0;
    end else if (|head_valid_q) begin
      head_valid_d = head_target ? 2'b10 : 2'b01;
      head_wrong_d = head_wrong_route;
    end
  end

  // Pointers and head
  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      write_pointer_q <= '0;
      load_pointer_q <= '0;
      read_valid_q <= 1'b0;
      head_valid_q <= '0;
      head_wrong_q <= 1'b0;
      route_error_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_next;
      load_pointer_q <= load_pointer_q + {6'd0, load};
      if (read_now)
        read_valid_q <= ~read_valid_q | head_free;
      else
        read_valid_q <= read_valid_q & ~head_free;
      head_valid_q <= head_valid_d;
      head_wrong_q <= head_wrong_d;
      route_error_q <= head_taken & head_wrong_q;
    end
  end

  r2m_clock_gate u_head_gate (
    .clk(clk_mesh),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word_q <= sram_read_word;
  end

  assign head_valid = head_valid_q;
  assign head_valid_next = head_valid_d;
  assign head_word = head_word_q;
  assign route_error = route_error_q;

  // Lane credit, one per word sent
  logic credit_toggle_q;

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n)
      credit_toggle_q <= 1'b0;
    else if (head_taken)
      credit_toggle_q <= ~credit_toggle_q;
  end

  assign credit_toggle = credit_toggle_q;

  // The constraints give the ejection write data a hold multicycle, which is safe only while the SRAM
  // never writes at a ring edge that is also a mesh edge.
  // rst_mesh_n comes from a flop with no reset and may power up high, so the check also waits for a mesh
  // edge inside a core reset. In scan shift every ring edge is a mesh edge, so the check stops there until
  // the next core reset. The flag is read by the assertion alone, so synthesis removes it.
  bit core_reset_seen = 1'b0;

  always @(posedge clk_mesh)
    if (scan_en)
      core_reset_seen <= 1'b0;
    else if (!rst_mesh_n && !rst_ring_n)
      core_reset_seen <= 1'b1;

  write_between_mesh_edges: assert property (
    @(posedge clk_mesh) disable iff (scan_en || !rst_mesh_n || !core_reset_seen) !(sram_ce && sram_we)
  );

endmodule
