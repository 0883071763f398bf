// Transit queue of one class: 64 mesh words in one single-port SRAM on clk_ring, kept as one linked list per
// lane of the class, with the lists, free map and heads on clk_mesh. A word's lane comes from the route table
// as it is written, it joins its list one mesh cycle later, and it leaves its list when it enters its lane's
// head register. The clockwise head
// takes its words from the staging register, which copies a mesh-edge read one ring cycle later, and the
// counter-clockwise head takes them from the SRAM output: at 4:1 read at ring edge 3, at 2:1 at the mesh edge.
// Lane 0 below is the class's clockwise lane (2c) and lane 1 its counter-clockwise lane (2c+1).
module r2m_transit_queue
  import r2m_pkg::*;
(
  input  logic                           clk_ring,
  input  logic                           clk_mesh,
  input  logic                           rst_ring_n,
  input  logic                           rst_mesh_n,
  input  logic                           scan_en,

  // Divider phase, clk_ring
  input  logic                           phase_first,
  input  logic                           phase_second,
  input  logic                           phase_last,
  input  logic                           phase_last_next,
  input  logic                           ratio_four,

  // Words from the ports, clk_mesh
  input  logic [PORTS-1:0]               write_valid,
  input  logic [WORD_W-1:0]              write_word,

  // Route entries of both ports' words, clk_ring
  input  logic [PORTS-1:0][1:0]          write_code,

  // Lanes, clk_mesh
  input  logic [1:0]                     lane_ready,
  output logic [1:0]                     head_valid,
  output logic [1:0][WORD_W-1:0]         head_word,
  output logic [PORTS-1:0][1:0]          credit_return,
  output logic [1:0]                     lane_empty,
  output logic                           route_error
);

  localparam int ENTRY_W = 6;
  localparam int COUNT_W = 7;

  logic [QUEUE_DEPTH-1:0]                free_q;
  logic [ENTRY_W-1:0]                    alloc_first_q;
  logic [ENTRY_W-1:0]                    alloc_second_q;
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0]   next_q;
  logic [QUEUE_DEPTH-1:0]                source_q;
  logic [1:0][ENTRY_W-1:0]               list_head_q;
  logic [1:0][ENTRY_W-1:0]               list_tail_q;
  logic [1:0][COUNT_W-1:0]               count_q;
  logic                                  staged_q;
  logic                                  direct_q;
  logic                                  turn_q;
  logic [1:0]                            head_valid_q;
  logic [1:0]                            head_source_q;
  logic [WORD_W-1:0]                     clockwise_word_q;
  logic [WORD_W-1:0]                     counter_word_q;
  logic                                  route_error_q;
  logic                                  read_enable_q;
  logic                                  read_lane_q;
  logic [ENTRY_W-1:0]                    read_address_q;
  logic                                  staging_enable_q;
  logic [WORD_W-1:0]                     staging_word_q;
  logic [1:0]                            pending_q;
  logic [1:0][ENTRY_W-1:0]               pending_entry_q;
  logic [1:0]                            pending_lane_q;
  logic                                  ratio_four_q;

  logic                                  write_first;
  logic                                  write_second;
  logic                                  first_lane;
  logic                                  second_lane;
  logic [1:0]                            append_first;
  logic [1:0]                            append_second;
  logic [1:0][COUNT_W-1:0]               remaining;
  logic [QUEUE_DEPTH-1:0]                first_select;
  logic [QUEUE_DEPTH-1:0]                second_select;
  logic [QUEUE_DEPTH-1:0]                pending_select;
  logic [1:0][QUEUE_DEPTH-1:0]           tail_select;
  logic [1:0][QUEUE_DEPTH-1:0]           head_select;
  logic [QUEUE_DEPTH-1:0]                link_first;
  logic [QUEUE_DEPTH-1:0]                link_second;
  logic [1:0][ENTRY_W-1:0]               head_next;
  logic [1:0]                            head_source;
  logic [1:0]                            taken;
  logic [1:0]                            head_free;
  logic                                  edge_read;
  logic [1:0]                            load;
  logic [1:0]                            copied;
  logic [1:0]                            has_next;
  logic [1:0]                            wanted;
  logic                                  mesh_read;
  logic                                  mesh_lane;
  logic [1:0][ENTRY_W-1:0]               head_after_load;
  logic [1:0][ENTRY_W-1:0]               list_head_d;
  logic [1:0]                            waiting;
  logic [QUEUE_DEPTH-1:0]                used;
  logic [QUEUE_DEPTH-1:0]                available;
  logic [QUEUE_DEPTH-1:0]                freed;

  // Divider ratio
  // The lists take the ratio from a copy beside them. From the divider's own flop at the clock root, it
  // reached u_tq3's counts 228 ps late at the first placement with the append pipelined. The ratio changes
  // only while the core is in reset, at least a ring cycle before rst_mesh_n rises, so the copy on clk_mesh
  // is current whenever the lists run. As a plain flop the four queues' copies were merged into one.
  r2m_ratio_copy u_ratio (
    .clk_mesh(clk_mesh),
    .ratio_four(ratio_four),
    .ratio_four_copy(ratio_four_q)
  );

  // Writes and their lanes
  // Port 0's word takes the first write slot, so it is linked ahead of port 1's.
  assign write_first = |write_valid;
  assign write_second = &write_valid;

  assign first_lane = write_valid[0] ? write_code[0] == ROUTE_CCW : write_code[1] == ROUTE_CCW;
  assign second_lane = write_code[1] == ROUTE_CCW;

  // Words waiting for their append
  // A word is written to its SRAM entry in its receive cycle, and its entry and lane wait here for one mesh
  // cycle before the word joins its list. We append from these flops alone because the route lookup and
  // the fanout of the receive word to four queues left too little of the cycle for the list logic, and
  // the SRAM's next read address at 2:1 is due one ring cycle after the mesh edge.
  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n)
      pending_q <= '0;
    else
      pending_q <= {write_second, write_first};
  end

  always_ff @(posedge clk_mesh) begin
    pending_entry_q <= {alloc_second_q, alloc_first_q};
    pending_lane_q <= {second_lane, first_lane};
  end

  assign append_first = pending_q[0] ? (pending_lane_q[0] ? 2'b10 : 2'b01) : 2'b00;
  assign append_second = pending_q[1] ? (pending_lane_q[1] ? 2'b10 : 2'b01) : 2'b00;
  assign waiting = append_first | append_second;

  // Heads
  assign taken = head_valid_q & lane_ready;
  assign head_free = ~head_valid_q | lane_ready;

  // A copy in the staging register or on the SRAM output is always the first word of its lane's list, and
  // it enters the head when the head is free. At 4:1 the counter-clockwise head takes the word read at ring
  // edge 3 of this cycle, which is read only when the head is free.
  assign edge_read = count_q[1] != '0 & head_free[1];
  assign copied = {direct_q, staged_q};
  assign load[0] = staged_q & head_free[0];
  assign load[1] = ratio_four_q ? edge_read : direct_q & head_free[1];

  // Mesh-edge read
  // It fetches a list's first word after this cycle's changes. A list whose first word is already copied
  // has a next word only when that copy enters the head now. The clockwise copy must also leave the staging
  // register free. A counter-clockwise copy on the SRAM output is lost to any later read and read again.
  for (genvar lane = 0; lane < 2; lane++) begin : next_word
    assign has_next[lane] = copied[lane] ? load[lane] && count_q[lane] > 7'd1 : count_q[lane] != '0;
  end

  assign wanted[0] = has_next[0] & (~staged_q | load[0]);
  assign wanted[1] = has_next[1] & ~ratio_four_q;

  // At 2:1 the read goes to a lane whose head is empty first, and otherwise the lanes take turns. Two writes
  // take the mesh edge.
  always_comb begin
    if (&wanted)
      mesh_lane = head_valid_q[0] != head_valid_q[1] ? head_valid_q[0] : turn_q;
    else
      mesh_lane = wanted[1];
    mesh_read = |wanted & (ratio_four_q | ~write_second);
  end

  // Entry selects
  // Every access to the entries' flops goes through one of these one-hot selects, so that each entry
  // decodes its write enables from a few shared lines.
  always_comb begin
    first_select = '0;
    second_select = '0;
    pending_select = '0;
    first_select[alloc_first_q] = write_first;
    second_select[alloc_second_q] = write_second;
    pending_select[pending_entry_q[0]] = pending_q[0];
  end

  // Lists
  // A list that this cycle leaves empty restarts at the first word appended to it.
  for (genvar lane = 0; lane < 2; lane++) begin : select
    logic [QUEUE_DEPTH-1:0] tail_entry;
    logic [QUEUE_DEPTH-1:0] head_entry;
    logic [ENTRY_W-1:0]     next_entry;
    logic                   source_entry;

    always_comb begin
      tail_entry = '0;
      tail_entry[list_tail_q[lane]] = count_q[lane] != '0;
      head_entry = '0;
      head_entry[list_head_q[lane]] = 1'b1;
    end

    always_comb begin
      next_entry = '0;
      source_entry = 1'b0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        next_entry = next_entry | (head_entry[entry] ? next_q[entry] : '0);
        source_entry = source_entry | (head_entry[entry] & source_q[entry]);
      end
    end

    assign tail_select[lane] = tail_entry;
    assign head_select[lane] = head_entry;
    assign head_next[lane] = next_entry;
    assign head_source[lane] = source_entry;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : list
    assign remaining[lane] = count_q[lane] - COUNT_W'(load[lane]);
    assign head_after_load[lane] = load[lane] ? head_next[lane] : list_head_q[lane];
    assign list_head_d[lane] = remaining[lane] != '0 ? head_after_load[lane] :
                               append_first[lane] ? pending_entry_q[0] : pending_entry_q[1];
  end

  always_ff @(posedge clk_mesh) begin
    list_head_q <= list_head_d;
    for (int lane = 0; lane < 2; lane++) begin
      if (append_second[lane])
        list_tail_q[lane] <= pending_entry_q[1];
      else if (append_first[lane])
        list_tail_q[lane] <= pending_entry_q[0];
    end
  end

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n)
      count_q <= '0;
    else
      for (int lane = 0; lane < 2; lane++)
        count_q[lane] <= remaining[lane] + COUNT_W'(append_first[lane]) + COUNT_W'(append_second[lane]);
  end

  // Next pointers and source ports
  // Each word links behind the tail of its lane's list, and port 1's word behind port 0's when both go to
  // one lane. A tail left by a word that moves on in this cycle takes a link that nothing reads.
  assign link_first = pending_q[0] ? tail_select[pending_lane_q[0]] : '0;
  assign link_second = !pending_q[1] ? '0 :
                       pending_lane_q[1] == pending_lane_q[0] ? pending_select : tail_select[pending_lane_q[1]];

  always_ff @(posedge clk_mesh) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (link_first[entry])
        next_q[entry] <= pending_entry_q[0];
      else if (link_second[entry])
        next_q[entry] <= pending_entry_q[1];
      if (first_select[entry])
        source_q[entry] <= ~write_valid[0];
      else if (second_select[entry])
        source_q[entry] <= 1'b1;
    end
  end

  // Free entries
  // The encoders look only at entries free at the start of the cycle. An entry freed in this cycle holds a
  // word that has just entered its head and still has its credit, so the credits leave an entry for every
  // word without it.
  assign used = first_select | second_select;
  assign freed = (load[0] ? head_select[0] : '0) | (load[1] ? head_select[1] : '0);

  assign available = free_q & ~used;

  function automatic logic [ENTRY_W-1:0] lowest(input logic [QUEUE_DEPTH-1:0] entries);
    lowest = '0;
    for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--)
      if (entries[entry])
        lowest = ENTRY_W'(entry);
  endfunction

  function automatic logic [ENTRY_W-1:0] highest(input logic [QUEUE_DEPTH-1:0] entries);
    highest = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++)
      if (entries[entry])
        highest = ENTRY_W'(entry);
  endfunction

  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      free_q <= '1;
      alloc_first_q <= '0;
      alloc_second_q <= ENTRY_W'(QUEUE_DEPTH - 1);
    end else begin
      free_q <= available | freed;
      alloc_first_q <= lowest(available);
      alloc_second_q <= highest(available);
    end
  end

  // Copies, heads and route errors
  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      staged_q <= 1'b0;
      direct_q <= 1'b0;
      turn_q <= 1'b0;
      head_valid_q <= '0;
      route_error_q <= 1'b0;
    end else begin
      staged_q <= (mesh_read & ~mesh_lane) | (staged_q & ~load[0]);
      direct_q <= mesh_read ? mesh_lane : direct_q & ~load[1];
      if (mesh_read)
        turn_q <= ~mesh_lane;
      head_valid_q <= load | (head_valid_q & ~taken);
      route_error_q <= (write_valid[0] & ~write_code[0][1]) | (write_valid[1] & ~write_code[1][1]);
    end
  end

  always_ff @(posedge clk_mesh) begin
    for (int lane = 0; lane < 2; lane++)
      if (load[lane])
        head_source_q[lane] <= head_source[lane];
  end

  // Credits owed to each source port, up to two in one cycle
  for (genvar port = 0; port < PORTS; port++) begin : credits
    assign credit_return[port] = 2'(taken[0] && head_source_q[0] == port) + 2'(taken[1] && head_source_q[1] == port);
  end

  // Local copies of the divider's phase, as in r2m_queue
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

  // A div_sync in a core reset moves the divider's phase, and the copies follow within three ring cycles; a
  // scan shift loads unrelated values into both, and every ring edge is a mesh edge there. The checks therefore
  // stop in a shift until the next core reset. The flags are read by the assertions alone.
  bit       ring_reset_seen = 1'b0;
  bit [2:0] ring_running = 3'b000;
  bit       core_reset_seen = 1'b0;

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

  always @(posedge clk_mesh)
    if (scan_en)
      core_reset_seen <= 1'b0;
    else if (!rst_mesh_n && !rst_ring_n)
      core_reset_seen <= 1'b1;

  // The copy of the ratio has no reset and may power up different from the divider's, so the check waits
  // for a mesh edge inside a core reset, as the checks on the lists do.
  ratio_copy_equal: assert property (
    @(posedge clk_mesh) disable iff (scan_en || !rst_mesh_n || !core_reset_seen) ratio_four_q == ratio_four
  );

  queue_phase_equal: assert property (
    @(posedge clk_ring) disable iff (scan_en || !rst_ring_n || !ring_reset_seen || !ring_running[2])
      {phase_first_q, phase_second_q, phase_last_q} == {phase_first, phase_second, phase_last}
  );

  // SRAM pins
  // Ring edge 1 writes the first word and ring edge 2 the second. Reads fall at the mesh edge and, at 4:1,
  // at ring edge 3, the one ring cycle with none of the three phases. The read flops load at every ring
  // edge: at ring edge 2 of a 4:1 cycle with the counter-clockwise read, otherwise with the mesh-edge read.
  logic              second_slot;
  logic              read_slot;
  logic              sram_ce;
  logic              sram_we;
  logic [5:0]        sram_address;
  logic [WORD_W-1:0] sram_read_word;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n)
      read_enable_q <= 1'b0;
    else if (ratio_four_q && phase_second_q)
      read_enable_q <= edge_read;
    else
      read_enable_q <= mesh_read;
  end

  always_ff @(posedge clk_ring) begin
    read_lane_q <= (ratio_four_q && phase_second_q) || mesh_lane;
  end

  // The mesh-edge read address leaves out this cycle's append. A lane reads only when its list keeps a word
  // after this cycle's load, so the appended entry would never be the one read.
  always_ff @(posedge clk_ring) begin
    if (ratio_four_q && phase_second_q)
      read_address_q <= list_head_q[1];
    else
      read_address_q <= head_after_load[mesh_lane];
  end

  read_keeps_list: assert property (
    @(posedge clk_mesh) disable iff (scan_en || !rst_mesh_n || !core_reset_seen) !mesh_read || remaining[mesh_lane] != '0
  );

  assign second_slot = phase_second_q & write_second;
  assign sram_we = (phase_first_q & write_first) | second_slot;
  assign read_slot = phase_last_q | (~phase_first_q & ~phase_second_q);
  assign sram_ce = sram_we | (read_slot & read_enable_q);

  assign sram_address = phase_first_q ? alloc_first_q :
                        second_slot ? alloc_second_q :
                        read_address_q;

  reads_in_read_slots: assert property (
    @(posedge clk_ring) disable iff (scan_en || !rst_ring_n || !ring_reset_seen)
      !sram_ce || sram_we || phase_last || (ratio_four && !phase_first && !phase_second)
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

  // Staging register
  // Its gate opens in the ring cycle after a clockwise read at a mesh edge, so it loads only at ring edge 1.
  // The constraints drop its hold check to the clockwise head at the mesh edge on that account.
  logic staging_clk;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n)
      staging_enable_q <= 1'b0;
    else
      staging_enable_q <= phase_last_q & read_enable_q & ~read_lane_q & ~sram_we;
  end

  r2m_clock_gate u_staging_gate (
    .clk(clk_ring),
    .enable(staging_enable_q),
    .test_enable(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_word_q <= sram_read_word;
  end

  staging_between_mesh_edges: assert property (
    @(posedge clk_mesh) disable iff (scan_en || !rst_mesh_n || !core_reset_seen) !staging_enable_q
  );

  // Head registers
  logic clockwise_clk;
  logic counter_clk;

  r2m_clock_gate u_clockwise_gate (
    .clk(clk_mesh),
    .enable(load[0]),
    .test_enable(scan_en),
    .gated_clk(clockwise_clk)
  );

  r2m_clock_gate u_counter_gate (
    .clk(clk_mesh),
    .enable(load[1]),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge clockwise_clk) begin
    clockwise_word_q <= staging_word_q;
  end

  always_ff @(posedge counter_clk) begin
    counter_word_q <= sram_read_word;
  end

  // The credits guarantee a free entry for every word that arrives.
  free_entry_for_write: assert property (
    @(posedge clk_mesh) disable iff (scan_en || !rst_mesh_n || !core_reset_seen)
      (!write_first || free_q[alloc_first_q]) &&
      (!write_second || (free_q[alloc_second_q] && alloc_second_q != alloc_first_q))
  );

  // Words of each lane from the mesh edge after their write until the lane takes them, counted apart from
  // the lists. The counts are read by the assertion alone.
  bit [1:0][7:0] lane_words = '0;

  always @(posedge clk_mesh)
    for (int lane = 0; lane < 2; lane++)
      if (!rst_mesh_n)
        lane_words[lane] <= '0;
      else
        lane_words[lane] <= lane_words[lane] - 8'(taken[lane]) +
                            8'(write_valid[0] && (write_code[0] == ROUTE_CCW) == lane[0]) +
                            8'(write_valid[1] && (write_code[1] == ROUTE_CCW) == lane[0]);

  lane_empty_counts_words: assert property (
    @(posedge clk_mesh) disable iff (scan_en || !rst_mesh_n || !core_reset_seen)
      lane_empty == {lane_words[1] == '0, lane_words[0] == '0}
  );

  assign head_valid = head_valid_q;
  assign head_word = {counter_word_q, clockwise_word_q};
  assign lane_empty = ~waiting & {count_q[1] == '0 && !head_valid_q[1], count_q[0] == '0 && !head_valid_q[0]};
  assign route_error = route_error_q;

endmodule

// One transit queue's copy of the divider ratio, an instance of its own so that synthesis keeps one per queue
(* keep_hierarchy *)
module r2m_ratio_copy (
  input  logic clk_mesh,
  input  logic ratio_four,
  output logic ratio_four_copy
);

  always_ff @(posedge clk_mesh) begin
    ratio_four_copy <= ratio_four;
  end

endmodule
