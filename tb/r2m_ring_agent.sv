// One cluster ring around its gateway stop: the other cores' traffic, the slot check and the way back
module r2m_ring_agent #(
  parameter int LANE = 0
) (
  input  logic         clk_ring,
  output logic [123:0] in_flit,
  output logic [11:0]  in_tag,
  input  logic [123:0] out_flit,
  input  logic [11:0]  out_tag
);
  import r2m_model_pkg::*;
  import r2m_bench_pkg::*;

  localparam int HISTORY = 8;

  int serial;
  int next_dest;
  int slot_turn;
  int trace_lane;
  slot_t line[$];
  slot_t driven[HISTORY];

  function automatic slot_t empty_slot();
    slot_t empty;
    empty = {$urandom, $urandom, $urandom, $urandom, $urandom};
    empty.tag.valid = 1'b0;
    empty.tag.reserved = 1'b0;
    empty.tag.starved = 1'b0;
    return empty;
  endfunction

  initial begin
    serial = 0;
    next_dest = 0;
    slot_turn = 0;
    if (!$value$plusargs("trace_lane=%d", trace_lane))
      trace_lane = -1;
    for (int i = 1; i < RING_SLOTS; i++)
      line.push_back(empty_slot());
    for (int i = 0; i < HISTORY; i++)
      driven[i] = '0;
    in_flit = '0;
    in_tag = '0;
  end

  function automatic slot_t new_flit(r2m_ring_traffic traffic, bit for_mesh, bit burst);
    slot_t slot;
    int dest;
    if (for_mesh) begin
      if (traffic.slot_dests) begin
        dest = traffic.mesh_dests[slot_turn % traffic.mesh_dests.size()];
      end else if (traffic.in_order) begin
        dest = traffic.mesh_dests[next_dest % traffic.mesh_dests.size()];
        next_dest++;
      end else begin
        dest = traffic.mesh_dests[$urandom_range(traffic.mesh_dests.size() - 1)];
      end
      traffic.made_mesh++;
    end else begin
      dest = traffic.local_dests[$urandom_range(traffic.local_dests.size() - 1)];
    end
    slot.flit = make_flit(LANE, 6'(dest), serial, burst);
    slot.flit[33] = for_mesh;
    slot.tag.valid = 1'b1;
    slot.tag.dest = 6'(dest);
    slot.tag.reserved = 1'b0;
    slot.tag.starved = for_mesh && traffic.starve_mesh;
    slot.tag.user = 3'($urandom);
    serial++;
    return slot;
  endfunction

  // The rest of the ring: cores take the flits meant for them and fill empty slots
  function automatic slot_t cores(r2m_ring_traffic traffic, slot_t slot, longint now);
    int roll;
    slot_turn++;
    if (slot.tag.valid) begin
      if (flit_source(slot.flit) != LANE) begin
        slot.tag.valid = 1'b0;
        slot.tag.starved = 1'b0;
      end else if ((r2m_tb.u_score.route.sure_ring(int'(slot.tag.dest), now) && !traffic.keep_rerouted) ||
                   (traffic.drop_starved && slot.tag.starved)) begin
        if (slot.flit[33]) begin
          traffic.rerouted++;
          traffic.refused.delete(flit_serial(slot.flit));
        end
        if (traffic.drop_starved && slot.tag.starved)
          traffic.starved_dropped++;
        slot.tag.valid = 1'b0;
        slot.tag.starved = 1'b0;
      end else if (traffic.starve_mesh) begin
        slot.tag.starved = 1'b1;
      end
    end
    if (traffic.strip_reserved)
      slot.tag.reserved = 1'b0;
    if (slot.tag.valid || slot.tag.reserved)
      return slot;
    if (traffic.burst_left > 0) begin
      traffic.burst_left--;
      return new_flit(traffic, 1'b1, 1'b1);
    end
    if (traffic.fill_mesh && traffic.mesh_dests.size() != 0)
      return new_flit(traffic, 1'b1, 1'b0);
    if (traffic.fill_local && traffic.local_dests.size() != 0)
      return new_flit(traffic, 1'b0, 1'b0);
    roll = $urandom_range(999);
    if (roll < traffic.mesh_permille && traffic.mesh_dests.size() != 0)
      return new_flit(traffic, 1'b1, 1'b0);
    if (roll < traffic.mesh_permille + traffic.local_permille && traffic.local_dests.size() != 0)
      return new_flit(traffic, 1'b0, 1'b0);
    return slot;
  endfunction

  // First new mark, or a flit refused without the mark after the timeout and before any new mark
  function automatic void watch_refusal(r2m_ring_traffic traffic, bit marked, longint now);
    if (traffic.first_mark >= 0)
      return;
    if (marked) begin
      traffic.first_mark = now;
      traffic.pass_before_mark = traffic.starved_pass;
    end else if (traffic.late_refusal < 0 && traffic.starved_pass >= 0 &&
                 now - traffic.starved_pass > MARK_TIMEOUT) begin
      traffic.late_refusal = now;
      traffic.pass_before_late = traffic.starved_pass;
    end
  endfunction

  always @(posedge clk_ring) begin
    r2m_ring_traffic traffic;
    longint now;
    slot_t out_slot;
    slot_t in_slot;
    slot_t next_slot;
    string fault;
    bit defined;

    traffic = r2m_tb.u_score.traffic[LANE];
    now = r2m_tb.cycle;
    out_slot = {out_tag, out_flit};
    defined = r2m_tb.u_score.outputs_defined(now - 2);

    // A slot that left before the reset acted goes back onto the ring empty, so no flit is counted from it
    if (!defined) begin
      out_slot.tag.valid = 1'b0;
      out_slot.tag.reserved = 1'b0;
      out_slot.tag.starved = 1'b0;
    end

    // Check the slot that entered two cycles ago
    if (defined) begin
      in_slot = driven[(now - 2) % HISTORY];
      if (trace_lane == LANE)
        $display("lane %0d cycle %0d: in %s, out %s", LANE, now - 2, slot_text(in_slot), slot_text(out_slot));
      fault = r2m_tb.u_score.stop[LANE].step(in_slot, out_slot, now - 2, r2m_tb.u_score.core_state(now - 2));
      if (fault != "")
        r2m_tb.u_score.fail(fault);
      if (in_slot.tag.valid && out_slot.tag.valid && out_slot.flit === in_slot.flit &&
          flit_source(in_slot.flit) == LANE && in_slot.flit[33] &&
          r2m_tb.u_score.route.may_eject(int'(in_slot.tag.dest), now - 2)) begin
        if (traffic.refused.exists(flit_serial(in_slot.flit)))
          traffic.refused[flit_serial(in_slot.flit)]++;
        else
          traffic.refused[flit_serial(in_slot.flit)] = 1;
        if (!in_slot.tag.starved && traffic.watch_from >= 0 && now - 2 >= traffic.watch_from)
          watch_refusal(traffic, out_slot.tag.starved, now - 2);
        // Marked in this pass or before, a refused flit that leaves starved restarts the lapse
        if (out_slot.tag.starved)
          traffic.starved_pass = now - 2;
      end
      if (in_slot.tag.valid && (!out_slot.tag.valid || out_slot.flit !== in_slot.flit) &&
          flit_source(in_slot.flit) == LANE && in_slot.flit[33]) begin
        if (traffic.refused.exists(flit_serial(in_slot.flit))) begin
          if (traffic.refused[flit_serial(in_slot.flit)] > traffic.most_refused)
            traffic.most_refused = traffic.refused[flit_serial(in_slot.flit)];
          traffic.refused.delete(flit_serial(in_slot.flit));
        end
        traffic.ejected++;
        traffic.last_eject = now - 2;
        if (traffic.first_eject < 0)
          traffic.first_eject = now - 2;
        if (flit_burst(in_slot.flit)) begin
          traffic.burst_ejected++;
          if (traffic.burst_first < 0)
            traffic.burst_first = now - 2;
          traffic.burst_last = now - 2;
        end
      end
    end

    // Pass-through time, found by the flit itself
    if (out_slot.tag.valid)
      for (int k = 1; k < HISTORY && k <= now; k++)
        if (driven[(now - k) % HISTORY].tag.valid && driven[(now - k) % HISTORY].flit === out_slot.flit) begin
          if (k > traffic.longest_pass)
            traffic.longest_pass = k;
          break;
        end

    // Flits on the ring through a scan shift are lost
    if (traffic.clear_ring) begin
      foreach (line[i])
        line[i] = empty_slot();
      traffic.forget();
      traffic.clear_ring = 0;
    end

    // The ring grows by an empty slot, or shrinks by one that arrives empty, in each cycle until it has its
    // length. The slot taken now is driven in the next cycle, so the line holds one slot less than the ring.
    if (line.size() < traffic.ring_slots || out_slot.tag.valid || out_slot.tag.reserved)
      line.push_back(cores(traffic, out_slot, now));
    if (line.size() < traffic.ring_slots)
      line.push_back(cores(traffic, empty_slot(), now));
    next_slot = line.pop_front();
    driven[(now + 1) % HISTORY] = next_slot;

    #(r2m_tb.drive_delay);
    in_flit = next_slot.flit;
    in_tag = next_slot.tag;
  end

endmodule
