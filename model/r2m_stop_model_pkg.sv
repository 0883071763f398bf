// Reference model of one ring stop: pass, eject and inject rules, injection limit, reserved slot, starved mark
package r2m_stop_model_pkg;
  import r2m_model_pkg::*;
  import r2m_lane_model_pkg::*;

  localparam int MARK_CLEAR = 0;
  localparam int MARK_SET = 1;
  localparam int MARK_UNKNOWN = 2;

  class r2m_stop_model;
    int lane;
    r2m_route_model route;
    r2m_eject_model eject;
    r2m_transit_model transit;

    // Injection count as a range, because some events leave it open. Nothing is judged while a new
    // limit is on its way to the stop.
    int inject_limit;
    bit limit_open;
    int count_low;
    int count_high;

    // Reserved slot: the last one seen, and the earliest the next mark can be due
    int reserve_period;
    bit reserve_open;
    longint reserve_seen;
    longint reserve_floor;

    // Starved mark, with mark_cycle the last time its lapse timer restarted
    int mark_state;
    longint mark_cycle;
    logic [5:0] marked_dest;

    int passes;
    int ejections;
    int opens;
    longint last_open;
    int injections;
    int counted_injections;
    int refusals;
    int marks;
    int unmarks;
    int reserves;
    int reserves_on_eject;
    int limit_passes;
    int starved_ejections;
    longint last_eject;

    function new(int lane_number, r2m_route_model route_model, r2m_eject_model eject_model,
                 r2m_transit_model transit_model);
      lane = lane_number;
      route = route_model;
      eject = eject_model;
      transit = transit_model;
      passes = 0;
      ejections = 0;
      opens = 0;
      last_open = 0;
      injections = 0;
      counted_injections = 0;
      refusals = 0;
      marks = 0;
      unmarks = 0;
      reserves = 0;
      reserves_on_eject = 0;
      limit_passes = 0;
      starved_ejections = 0;
      reserve_seen = 0;
      last_eject = 0;
      marked_dest = '0;
      power_on();
      core_reset(0);
    endfunction

    function void power_on();
      inject_limit = INJECT_LIMIT_RESET;
      reserve_period = RESERVE_PERIOD_RESET;
      limit_open = 0;
      reserve_open = 0;
    endfunction

    // The configuration survives a core reset. The count, the timers and the mark are the stop's own
    // state, which the interface does not define after a reset, so they start open.
    function void core_reset(longint run_cycle);
      count_low = 0;
      count_high = 15;
      reserve_floor = run_cycle + reserve_period;
      mark_state = MARK_UNKNOWN;
      mark_cycle = run_cycle;
    endfunction

    function void open_limit();
      limit_open = 1;
    endfunction

    function void set_limit(int limit);
      limit_open = 0;
      inject_limit = limit;
      count_low = 0;
      count_high = 15;
    endfunction

    function bit count_known();
      return !limit_open && count_low == count_high;
    endfunction

    // Until the new period is known to apply, any mark is allowed and none is due
    function void open_reserve_period();
      reserve_open = 1;
    endfunction

    function void set_reserve_period(int period, longint now);
      reserve_period = period;
      reserve_open = 0;
      reserve_floor = now;
    endfunction

    // Starved mark

    function bit mark_outstanding(longint now);
      return mark_state == MARK_SET && now - mark_cycle < MARK_TIMEOUT - MARK_SLACK;
    endfunction

    function bit mark_clear(longint now);
      return mark_state == MARK_CLEAR || now - mark_cycle > MARK_TIMEOUT + MARK_SLACK;
    endfunction

    // A starved flit for the mesh that passes refused restarts the lapse timer, or makes the mark
    // outstanding again. Near a core reset the stop may not have been running to see it.
    function void starved_refused(longint now, bit sure);
      mark_state = sure ? MARK_SET : MARK_UNKNOWN;
      mark_cycle = now;
    endfunction

    // Reserved slot

    function bit reserve_due(longint now);
      return !reserve_open && reserve_period != 0 &&
             now > later(reserve_seen + reserve_period, reserve_floor) + RESERVE_SLACK;
    endfunction

    function string reserve_mark(longint now);
      reserves++;
      if (reserve_open)
        return "";
      if (reserve_period == 0)
        return "reserved bit set with RESERVE_PERIOD at 0";
      if (now - reserve_seen < reserve_period - RESERVE_SLACK)
        return $sformatf("reserved bit set %0d cycles after the last reserved slot, RESERVE_PERIOD %0d",
                         now - reserve_seen, reserve_period);
      return "";
    endfunction

    // A free unreserved slot that left without the reserved bit
    function string reserve_missed(longint now);
      if (!reserve_due(now))
        return "";
      return $sformatf("free slot left unreserved %0d cycles after the last reserved slot, RESERVE_PERIOD %0d",
                       now - reserve_seen, reserve_period);
    endfunction

    // A free slot that leaves empty (fresh when the stop reserved it in this pass)
    function string free_passed(bit reserved, bit fresh, bit holding);
      if (reserved) begin
        if (holding)
          return "reserved slot passed empty while the stop held a flit";
        return "";
      end
      if (limit_open)
        return "";
      if (fresh) begin
        if (inject_limit != 0 && count_high >= inject_limit)
          count_low = 0;
        return "";
      end
      if (inject_limit == 0) begin
        if (holding)
          return "free slot passed empty with no injection limit while the stop held a flit";
        return "";
      end
      if (count_low >= inject_limit || (holding && count_high >= inject_limit)) begin
        count_low = 0;
        count_high = 0;
        limit_passes++;
        return "";
      end
      if (count_high >= inject_limit) begin
        count_low = 0;
        return "";
      end
      if (holding)
        return $sformatf("free slot passed empty after %0d injections, INJECT_LIMIT %0d, while the stop held a flit",
                         count_high, inject_limit);
      return "";
    endfunction

    // Ejection of the flit in in_slot. While a mark is outstanding, an unmarked flit leaves a credit and an
    // entry for the marked one.
    function string eject_part(slot_t in_slot, longint now, bit checks, bit mesh_may, bit joining);
      string fault;
      bit starved;
      fault = "";
      starved = in_slot.tag.starved;
      if (!mesh_may) begin
        fault = "flit ejected although its route entry names the ring";
      end else if (checks && !joining) begin
        if (eject.credits_most() < 1)
          fault = $sformatf("flit took a new word without a queue credit (%0d words open or queued)", eject.opened);
        else if (eject.entries_most() < 1)
          fault = "flit took a new word without a free ratio-buffer entry";
        else if (!starved && mark_outstanding(now) && eject.credits_most() < 2)
          fault = "flit without the starved mark took the last queue credit while a mark was outstanding";
        else if (!starved && mark_outstanding(now) && eject.entries_most() < 2)
          fault = "flit without the starved mark took the last ratio-buffer entry while a mark was outstanding";
      end
      if (starved) begin
        mark_state = MARK_CLEAR;
        mark_cycle = now;
        starved_ejections++;
      end
      if (eject.eject(in_slot.flit, in_slot.tag.dest, now)) begin
        opens++;
        last_open = now;
      end
      ejections++;
      last_eject = now;
      return fault;
    endfunction

    // Refusal of a flit for the mesh (marked when the stop set its starved bit)
    function string refusal(slot_t in_slot, longint now, bit checks, bit mesh_sure, bit joining, bit marked);
      bit room;
      bit room_for_two;
      bit starved;
      string fault;
      fault = "";
      refusals++;
      starved = in_slot.tag.starved;
      room = eject.credits_least() >= 1 && eject.entries_least() >= 1;
      room_for_two = eject.credits_least() >= 2 && eject.entries_least() >= 2;
      if (checks && mesh_sure) begin
        if (joining)
          fault = "flit for an open word was refused";
        else if (starved && room)
          fault = "starved flit refused although a credit and an entry were free";
        else if (!starved && room_for_two)
          fault = "flit refused although two credits and two entries were free";
        else if (!starved && room && mark_clear(now))
          fault = "flit refused although a credit and an entry were free and no mark was outstanding";
        else if (!starved && !marked && mark_clear(now))
          fault = "refused flit left unmarked while no mark was outstanding";
        else if (marked && mark_outstanding(now))
          fault = "flit marked starved while another mark was outstanding";
      end
      if (marked) begin
        marks++;
        marked_dest = in_slot.tag.dest;
        mark_state = MARK_SET;
        mark_cycle = now;
      end else if (starved) begin
        starved_refused(now, mesh_sure && checks);
      end
      return fault;
    endfunction

    // A starved flit whose route entry names the ring. It restarts no timer, and whether it revives a
    // lapsed mark is not defined, so that case leaves the mark open.
    function string ring_starved(slot_t in_slot, longint now, bit checks, bit mesh_may, bit cleared);
      if (cleared) begin
        unmarks++;
        if (route.sure_eject(int'(in_slot.tag.dest), now))
          return "starved bit cleared on a flit whose route entry names a mesh port";
      end else if (checks && !mesh_may) begin
        return "starved flit whose route entry names the ring kept its mark";
      end
      if (mark_clear(now)) begin
        mark_state = MARK_UNKNOWN;
        mark_cycle = now;
      end
      return "";
    endfunction

    // Injection into a free slot, counted against the limit unless it is the reserved slot
    function string inject_part(slot_t out_slot, longint now, bit counted);
      inject_t head;
      string fault;
      if (!transit.head(lane, head))
        return $sformatf("lane %0d injected a flit that no mesh word carried (%s)", lane, slot_text(out_slot));
      if (out_slot.flit !== head.flit || out_slot.tag.dest != head.dest)
        return $sformatf("lane %0d injected %s, expected dest %0d src %0d serial %0d", lane, slot_text(out_slot),
                         head.dest, flit_source(head.flit), flit_serial(head.flit));
      transit.pop(lane, now);
      injections++;
      fault = "";
      if (out_slot.tag.starved || out_slot.tag.user != 0)
        fault = "injected slot left with starved or user bits set";
      if (limit_open || !counted)
        return fault;
      counted_injections++;
      if (inject_limit != 0 && count_low >= inject_limit && fault == "")
        fault = $sformatf("injected after %0d consecutive injections, INJECT_LIMIT %0d", count_low, inject_limit);
      count_low++;
      if (inject_limit != 0 && count_high >= inject_limit)
        count_high = inject_limit - 1;
      count_high = count_high < 255 ? count_high + 1 : 255;
      return fault;
    endfunction

    function slot_action_e classify(slot_t in_slot, slot_t out_slot);
      tag_t in_tag;
      tag_t out_tag;
      tag_t changed;
      in_tag = in_slot.tag;
      out_tag = out_slot.tag;
      if (out_slot === in_slot)
        return SLOT_PASS;
      changed = in_tag;
      changed.starved = 1'b1;
      if (in_tag.valid && !in_tag.starved && out_slot.flit === in_slot.flit && out_tag === changed)
        return SLOT_MARK;
      changed = in_tag;
      changed.starved = 1'b0;
      if (in_tag.valid && in_tag.starved && out_slot.flit === in_slot.flit && out_tag === changed)
        return SLOT_UNMARK;
      changed = in_tag;
      changed.reserved = 1'b1;
      if (!in_tag.valid && !in_tag.reserved && out_slot.flit === in_slot.flit && out_tag === changed)
        return SLOT_RESERVE;
      if (in_tag.valid && !out_tag.valid && out_slot.flit === in_slot.flit && out_tag.dest == in_tag.dest &&
          out_tag.user == in_tag.user && !out_tag.starved && (out_tag.reserved || !in_tag.reserved))
        return SLOT_EJECT;
      if (out_tag.valid && (out_tag.reserved || !in_tag.reserved)) begin
        if (!in_tag.valid)
          return SLOT_INJECT;
        if (out_slot.flit !== in_slot.flit)
          return SLOT_EJECT_INJECT;
      end
      return SLOT_BAD;
    endfunction

    // One slot: in_slot was driven in cycle now and out_slot left two cycles later
    function string step(slot_t in_slot, slot_t out_slot, longint now, int core);
      slot_action_e action;
      string fault;
      bit checks;
      bit valid;
      bit starved;
      bit reserved;
      bit mesh_may;
      bit mesh_sure;
      bit joining;
      bit holding;
      bit fresh;

      fault = "";
      eject.advance(now);
      eject.expire(now, 0);

      if (core == CORE_RESET) begin
        if (out_slot !== in_slot)
          fault = $sformatf("slot changed while the core was in reset: in %s, out %s", slot_text(in_slot),
                            slot_text(out_slot));
        passes++;
      end else begin
        checks = core == CORE_RUN;
        valid = in_slot.tag.valid;
        starved = valid && in_slot.tag.starved;
        reserved = in_slot.tag.reserved;
        mesh_may = valid && route.may_eject(int'(in_slot.tag.dest), now);
        mesh_sure = valid && route.sure_eject(int'(in_slot.tag.dest), now);
        joining = valid && eject.find_open(in_slot.tag.dest, now) >= 0;
        holding = checks && transit.holds(lane, now);
        action = classify(in_slot, out_slot);
        fresh = !reserved && out_slot.tag.reserved;

        case (action)
          SLOT_PASS: begin
            passes++;
            if (starved && !mesh_sure)
              fault = ring_starved(in_slot, now, checks, mesh_may, 1'b0);
            if (fault == "" && mesh_may)
              fault = refusal(in_slot, now, checks, mesh_sure, joining, 1'b0);
            if (!valid) begin
              fault = free_passed(reserved, 1'b0, holding);
              if (fault == "" && checks && !reserved)
                fault = reserve_missed(now);
            end
          end
          SLOT_MARK: begin
            passes++;
            fault = refusal(in_slot, now, checks, mesh_sure, joining, 1'b1);
            if (!mesh_may)
              fault = "starved bit set on a flit whose route entry names the ring";
          end
          SLOT_UNMARK: begin
            passes++;
            fault = ring_starved(in_slot, now, checks, mesh_may, 1'b1);
          end
          SLOT_RESERVE: begin
            passes++;
            fault = reserve_mark(now);
            if (fault == "")
              fault = free_passed(1'b0, 1'b1, 1'b0);
          end
          SLOT_EJECT: begin
            fault = eject_part(in_slot, now, checks, mesh_may, joining);
            if (fault == "" && fresh) begin
              reserves_on_eject++;
              fault = reserve_mark(now);
            end
            if (fault == "")
              fault = free_passed(reserved, fresh, holding);
            if (fault == "" && checks && !reserved && !fresh)
              fault = reserve_missed(now);
          end
          SLOT_INJECT, SLOT_EJECT_INJECT: begin
            if (action == SLOT_EJECT_INJECT)
              fault = eject_part(in_slot, now, checks, mesh_may, joining);
            if (fault == "" && fresh) begin
              if (valid)
                reserves_on_eject++;
              fault = reserve_mark(now);
            end
            if (fault == "" && checks && !reserved && !fresh)
              fault = reserve_missed(now);
            if (fault == "")
              fault = inject_part(out_slot, now, !reserved && !fresh);
          end
          default: begin
            fault = $sformatf("slot neither passed, ejected nor injected: in %s, out %s", slot_text(in_slot),
                              slot_text(out_slot));
          end
        endcase
      end

      if (in_slot.tag.reserved || out_slot.tag.reserved)
        reserve_seen = now;
      if (mark_state == MARK_SET && now - mark_cycle > MARK_TIMEOUT + MARK_SLACK)
        mark_state = MARK_CLEAR;
      eject.expire(now, 1);
      if (fault != "")
        fault = $sformatf("lane %0d slot of cycle %0d: %s", lane, now, fault);
      return fault;
    endfunction
  endclass

endpackage
