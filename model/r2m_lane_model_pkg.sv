// Reference model of one lane: packing, queue credits, ratio-buffer entries and the flits it must inject
package r2m_lane_model_pkg;
  import r2m_model_pkg::*;

  // Bounds on latencies that the interface leaves open, in ring cycles unless noted
  //
  // A credit is surely usable CREDIT_LAG cycles after its word appeared on a mesh port, and a closed word
  // surely leaves the ratio buffer within MOVE_LAG mesh cycles. A word from the mesh surely reaches its
  // stop ARRIVE_LAG mesh cycles after it was sampled, and a class's transit queue gives at least one word
  // every READ_GAP mesh cycles. The unpacker offers the next flit NEXT_FLIT cycles after an injection, or
  // NEXT_WORD cycles when it starts a new word. The reserved-slot and mark timers are judged to within
  // RESERVE_SLACK and MARK_SLACK cycles.
  localparam int CREDIT_LAG = 2;
  localparam int MOVE_LAG = 2;
  localparam int ARRIVE_LAG = 48;
  localparam int READ_GAP = 1;
  localparam int NEXT_FLIT = 2;
  localparam int NEXT_WORD = 6;
  localparam int RESERVE_SLACK = 1;
  localparam int MARK_SLACK = 3;

  typedef enum int {
    SLOT_PASS,
    SLOT_MARK,
    SLOT_UNMARK,
    SLOT_RESERVE,
    SLOT_EJECT,
    SLOT_INJECT,
    SLOT_EJECT_INJECT,
    SLOT_BAD
  } slot_action_e;

  typedef struct {
    flit_t      flit;
    logic [5:0] dest;
    int         word;
    bit         second;
    longint     sampled;
    longint     ready;
  } inject_t;

  // Words from the mesh, split into the flits each lane must inject. A word's lane is fixed by its route
  // entry when it arrives, and each lane keeps its own words in arrival order, with no order between lanes.

  class r2m_transit_model;
    r2m_clock_model clock;
    inject_t pending[LANES][$];
    int words[CLASSES];
    longint read_by[CLASSES];
    longint last_inject[LANES];
    longint latency_least;
    longint latency_most;

    function new(r2m_clock_model clock_model);
      clock = clock_model;
      latency_least = NEVER;
      latency_most = 0;
      clear();
    endfunction

    function void clear();
      for (int l = 0; l < LANES; l++) begin
        pending[l].delete();
        last_inject[l] = 0;
      end
      for (int c = 0; c < CLASSES; c++) begin
        words[c] = 0;
        read_by[c] = 0;
      end
    endfunction

    function int size();
      int total;
      total = 0;
      for (int l = 0; l < LANES; l++)
        total += pending[l].size();
      return total;
    endfunction

    function void receive(int cls, int lane, word_t word, longint sampled);
      inject_t item;
      read_by[cls] = later(sampled + ARRIVE_LAG * clock.ratio, read_by[cls] + READ_GAP * clock.ratio);
      item.dest = word_dest(word);
      item.word = words[cls];
      item.sampled = sampled;
      item.ready = read_by[cls];
      item.second = 0;
      item.flit = word_flit0(word);
      pending[lane].push_back(item);
      if (word_pair(word)) begin
        item.second = 1;
        item.flit = word_flit1(word);
        pending[lane].push_back(item);
      end
      words[cls]++;
    endfunction

    // The stop surely holds a flit once its word has had time to arrive, whatever the other lane holds
    function bit holds(int lane, longint now);
      inject_t head;
      if (pending[lane].size() == 0)
        return 0;
      head = pending[lane][0];
      if (head.second)
        return now >= last_inject[lane] + NEXT_FLIT;
      return now >= head.ready && now >= last_inject[lane] + NEXT_WORD;
    endfunction

    function bit head(int lane, output inject_t item);
      if (pending[lane].size() == 0)
        return 0;
      item = pending[lane][0];
      return 1;
    endfunction

    function void pop(int lane, longint now);
      if (!pending[lane][0].second) begin
        if (now - pending[lane][0].sampled < latency_least)
          latency_least = now - pending[lane][0].sampled;
        if (now - pending[lane][0].sampled > latency_most)
          latency_most = now - pending[lane][0].sampled;
      end
      void'(pending[lane].pop_front());
      last_inject[lane] = now;
    endfunction
  endclass

  // Packing of one lane, with bounds on its queue credits and ratio-buffer entries
  //
  // A word opened by the flit of cycle t takes a partner up to cycle t + PACK_WAIT + 1 and otherwise
  // closes by timeout in that cycle. When another word closes in the same cycle, the timeout waits a
  // cycle and the word stays open for it, so a partner in that cycle still joins.

  class r2m_eject_model;
    int lane;
    int pack_wait;
    r2m_clock_model clock;

    bit open[2];
    logic [5:0] open_dest[2];
    flit_t open_flit[2];
    longint open_cycle[2];
    longint open_due[2];
    longint closed_at;

    word_t expected[$];
    longint close_cycle[$];
    int moved_early;
    int moved_late;
    longint moves_to;

    int opened;
    longint sends[$];
    int sent_early;
    int sent_late;
    bit running;

    int words_closed;
    int pairs;

    function new(int lane_number, r2m_clock_model clock_model);
      lane = lane_number;
      clock = clock_model;
      pack_wait = PACK_WAIT_RESET;
      words_closed = 0;
      pairs = 0;
      clear();
    endfunction

    // Core reset: open words, ratio buffer and queue are lost, and the lane gets all its credits back
    function void clear();
      open[0] = 0;
      open[1] = 0;
      closed_at = -1;
      expected.delete();
      close_cycle.delete();
      sends.delete();
      moved_early = 0;
      moved_late = 0;
      opened = 0;
      sent_early = 0;
      sent_late = 0;
      running = 0;
      moves_to = 0;
    endfunction

    function void start(longint cycle);
      running = 1;
      moves_to = cycle;
    endfunction

    function bit idle();
      return !open[0] && !open[1] && expected.size() == 0;
    endfunction

    function void close_word(int k, bit pair, flit_t partner, longint cycle);
      expected.push_back(make_word(open_dest[k], open_flit[k], pair, partner));
      close_cycle.push_back(cycle);
      open[k] = 0;
      words_closed++;
      if (pair)
        pairs++;
    endfunction

    // Close words whose wait ended before cycle now, or also in it when at_end is set. A timeout in a
    // cycle that already closed a word waits a cycle.
    function void expire(longint now, bit at_end);
      int first;
      first = (open[0] && open[1] && open_cycle[1] < open_cycle[0]) ? 1 : 0;
      for (int i = 0; i < 2; i++) begin
        int k;
        longint due;
        k = i == 0 ? first : 1 - first;
        due = open_due[k];
        if (open[k] && at_end && due == now && closed_at == now) begin
          open_due[k] = now + 1;
        end else if (open[k] && (due < now || (at_end && due == now))) begin
          close_word(k, 0, '0, due);
          closed_at = due;
        end
      end
    endfunction

    function int find_open(logic [5:0] dest, longint now);
      for (int k = 0; k < 2; k++)
        if (open[k] && open_dest[k] == dest && open_due[k] >= now)
          return k;
      return -1;
    endfunction

    // Returns 1 when the flit opened a word
    function bit eject(flit_t flit, logic [5:0] dest, longint now);
      int k;
      k = find_open(dest, now);
      if (k >= 0) begin
        close_word(k, 1, flit, now);
        closed_at = now;
        return 0;
      end
      if (open[0] && open[1]) begin
        close_word(open_cycle[0] < open_cycle[1] ? 0 : 1, 0, '0, now);
        closed_at = now;
      end
      k = open[0] ? 1 : 0;
      open[k] = 1;
      open_dest[k] = dest;
      open_flit[k] = flit;
      open_cycle[k] = now;
      open_due[k] = now + pack_wait + 1;
      opened++;
      return 1;
    endfunction

    // Ratio buffer to queue, one word per mesh edge. A word closed by the slot of cycle k is written at
    // the end of cycle k + 1, and an entry read at the mesh edge that starts cycle c is free for the slot
    // decoded in that cycle, the slot of cycle c - 1. The upper bound moves words eagerly, the lower
    // bound MOVE_LAG mesh cycles late.
    function void advance(longint now);
      if (!running)
        return;
      while (moves_to < now + 1) begin
        moves_to++;
        if (clock.mesh_edge(moves_to)) begin
          if (moved_early < close_cycle.size() && close_cycle[moved_early] + 2 <= moves_to)
            moved_early++;
          if (moved_late < close_cycle.size() &&
              close_cycle[moved_late] + MOVE_LAG * clock.ratio + 2 <= moves_to - 1)
            moved_late++;
        end
      end
      while (sent_early < sends.size() && sends[sent_early] <= now)
        sent_early++;
      while (sent_late < sends.size() && sends[sent_late] + CREDIT_LAG <= now)
        sent_late++;
    endfunction

    function int credits_most();
      return QUEUE_WORDS + sent_early - opened;
    endfunction

    function int credits_least();
      return QUEUE_WORDS + sent_late - opened;
    endfunction

    function int entries_most();
      return RATIO_DEPTH - (opened - moved_early);
    endfunction

    function int entries_least();
      return RATIO_DEPTH - (opened - moved_late);
    endfunction

    function void sent(longint cycle);
      sends.push_back(cycle);
    endfunction

    function string tx_word(word_t word);
      word_t head;
      if (expected.size() == 0)
        return $sformatf("lane %0d sent a word it never packed (%s)", lane, word_text(word));
      head = expected.pop_front();
      if (word !== head)
        return $sformatf("lane %0d word differs: seen %s, expected %s", lane, word_text(word), word_text(head));
      return "";
    endfunction
  endclass

endpackage
