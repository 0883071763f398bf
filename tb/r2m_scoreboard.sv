// Shared models of the testbench: core state, route table, lanes, transit words and error bits
module r2m_scoreboard;
  import r2m_model_pkg::*;
  import r2m_lane_model_pkg::*;
  import r2m_stop_model_pkg::*;
  import r2m_bench_pkg::*;

  typedef struct {
    int     port;
    int     vc;
    word_t  word;
    longint cycle;
  } mesh_word_t;

  r2m_clock_model clock;
  r2m_route_model route;
  r2m_transit_model transit;
  r2m_eject_model eject[LANES];
  r2m_stop_model stop[LANES];
  r2m_error_model errors;
  r2m_ring_traffic traffic[LANES];

  int failures;
  int shown;
  int ratio_next;

  // Core reset timing in ring cycles. The ring logic leaves reset at run_first or one mesh cycle later,
  // so slots from run_first - 1 to run_sure may go either way.
  longint reset_from;
  int reset_ratio;
  longint run_first;
  longint run_sure;
  longint run_before;
  bit clear_due;

  // First ring cycle whose slots are judged, just past the edge window of the first core reset. Flops and our
  // own variables may start at any value, so nothing the block drives is looked at before that reset has acted.
  longint outputs_from;

  // Output checks are off while a scan shift loads chain data into every flop
  bit shift_masked;
  longint masked_from;
  longint masked_to;

  mesh_word_t tx_pending[$];
  mesh_word_t rx_pending[$];
  int tx_words[PORTS];
  int rx_words[PORTS];

  initial begin
    clock = new();
    route = new();
    transit = new(clock);
    errors = new();
    for (int l = 0; l < LANES; l++) begin
      eject[l] = new(l, clock);
      stop[l] = new(l, route, eject[l], transit);
      traffic[l] = new();
      for (int d = 0; d < 32; d++)
        traffic[l].local_dests.push_back(d);
    end
    for (int p = 0; p < PORTS; p++) begin
      tx_words[p] = 0;
      rx_words[p] = 0;
    end
    failures = 0;
    if (!$value$plusargs("show_mismatches=%d", shown))
      shown = 40;
    ratio_next = 2;
    reset_from = -100;
    reset_ratio = 2;
    run_first = NEVER;
    run_sure = NEVER;
    run_before = NEVER;
    clear_due = 0;
    outputs_from = NEVER;
    shift_masked = 0;
    masked_from = NEVER;
    masked_to = NEVER;
  end

  function automatic void fail(string text);
    failures++;
    if (failures <= shown)
      $display("MISMATCH cycle %0d: %s", r2m_tb.cycle, text);
  endfunction

  // The synchronizer and the registered reset put the ring logic in reset a few cycles after rst_n falls
  function automatic int core_state(longint n);
    if (n >= reset_from - 1 && n <= reset_from + 3 + reset_ratio)
      return CORE_EDGE;
    if (n < reset_from - 1)
      return n > run_before ? CORE_RUN : CORE_RESET;
    if (n >= run_first - 1 && n <= run_sure)
      return CORE_EDGE;
    return n > run_sure ? CORE_RUN : CORE_RESET;
  endfunction

  function automatic bit outputs_defined(longint n);
    return n >= outputs_from && !(n >= masked_from && n < masked_to);
  endfunction

  function automatic void mask_outputs(string why);
    shift_masked = 1;
    masked_from = r2m_tb.cycle;
    masked_to = NEVER;
    $display("cycle %0d: ring, mesh and APB output checks masked for the %s", r2m_tb.cycle, why);
  endfunction

  function automatic void unmask_outputs(string why);
    shift_masked = 0;
    masked_to = r2m_tb.cycle;
    $display("cycle %0d: ring, mesh and APB output checks back on after the %s", r2m_tb.cycle, why);
  endfunction

  function automatic bit core_settled_in_reset(longint n);
    return n > reset_from + 4 + reset_ratio && n < run_first - 1;
  endfunction

  // Core reset events

  function automatic void reset_asserted(longint cycle);
    reset_from = cycle;
    reset_ratio = clock.ratio;
    if (outputs_from == NEVER)
      outputs_from = cycle + 4 + reset_ratio;
    run_before = run_sure;
    run_first = NEVER;
    run_sure = NEVER;
    clear_due = 1;
  endfunction

  // Queues, credits, open words, buffers and ERROR go. The route table and the limits stay.
  function automatic void clear_core();
    while (tx_pending.size() != 0)
      tx_check(tx_pending.pop_front());
    for (int l = 0; l < LANES; l++)
      eject[l].clear();
    transit.clear();
    errors.clear_all();
    tx_pending.delete();
    rx_pending.delete();
    clear_due = 0;
  endfunction

  // Both resets together: the configuration and CTRL.RATIO go back to their reset values. The stops may
  // still eject with the old route entries until they enter reset.
  function automatic void power_on(longint cycle);
    route.reset_all(later(cycle, reset_from + 4 + reset_ratio));
    for (int l = 0; l < LANES; l++) begin
      stop[l].power_on();
      eject[l].pack_wait = PACK_WAIT_RESET;
    end
    ratio_next = 2;
    clock.ratio_loading = 2;
    r2m_tb.u_seq.power_on_values();
  endfunction

  // The ring logic runs from the mesh edge that starts cycle first, or one mesh cycle later
  function automatic void released(longint first);
    run_first = first;
    run_sure = first + ratio_next;
    clock.ratio = ratio_next;
    clock.ratio_loading = ratio_next;
    for (int l = 0; l < LANES; l++) begin
      eject[l].start(first);
      stop[l].core_reset(run_sure);
    end
  endfunction

  // Words seen on the mesh ports

  function automatic void tx_seen(int port, int vc, word_t word, longint cycle);
    int source;
    mesh_word_t item;
    source = flit_source(word_flit0(word));
    tx_words[port]++;
    if (source >= LANES) begin
      fail($sformatf("port %0d sent a word whose flit 0 came from no lane (%s)", port, word_text(word)));
      return;
    end
    if (vc != source / 2)
      fail($sformatf("port %0d sent lane %0d's word on VC %0d", port, source, vc));
    eject[source].sent(cycle);
    item.port = port;
    item.vc = vc;
    item.word = word;
    item.cycle = cycle;
    tx_pending.push_back(item);
  endfunction

  function automatic void tx_check(mesh_word_t item);
    int source;
    int dest;
    string fault;
    source = flit_source(word_flit0(item.word));
    dest = int'(word_dest(item.word));
    fault = eject[source].tx_word(item.word);
    if (fault != "") begin
      fail($sformatf("port %0d: %s", item.port, fault));
      return;
    end
    if (route.unsettled(dest, item.cycle)) begin
      if (!code_is_mesh(route.entry[dest]) || !code_is_mesh(route.earlier[dest]))
        errors.maybe(ERROR_EJECT_ROUTE);
      return;
    end
    if (!code_is_mesh(route.entry[dest]))
      errors.raise(ERROR_EJECT_ROUTE);
    if (item.port != route.eject_port(dest))
      fail($sformatf("word to %0d left on port %0d in cycle %0d, its route entry is %0d since cycle %0d", dest,
                     item.port, item.cycle, route.entry[dest], route.settled[dest]));
  endfunction

  function automatic void rx_sent(int port, int vc, word_t word, longint cycle);
    mesh_word_t item;
    item.port = port;
    item.vc = vc;
    item.word = word;
    item.cycle = cycle;
    rx_pending.push_back(item);
    rx_words[port]++;
  endfunction

  // Both ports' words of one mesh cycle enter the class order port 0 first
  function automatic void rx_accept(longint now);
    while (rx_pending.size() != 0) begin
      longint first;
      int pick;
      mesh_word_t item;
      int dest;
      first = NEVER;
      pick = -1;
      foreach (rx_pending[i])
        if (rx_pending[i].cycle < first || (rx_pending[i].cycle == first && rx_pending[i].port == 0)) begin
          first = rx_pending[i].cycle;
          pick = i;
        end
      if (first >= now)
        break;
      item = rx_pending[pick];
      rx_pending.delete(pick);
      dest = int'(word_dest(item.word));
      if (code_is_mesh(route.entry[dest]))
        errors.raise(ERROR_TRANSIT_ROUTE);
      transit.receive(item.vc, route.transit_lane(item.vc, dest), item.word, item.cycle + clock.ratio);
    end
  endfunction

  always @(posedge r2m_tb.clk_ring) begin
    longint now;
    now = r2m_tb.cycle;
    if (clear_due && !shift_masked && core_settled_in_reset(now) && r2m_tb.mesh0_link_rst &&
        r2m_tb.mesh1_link_rst)
      clear_core();
    while (tx_pending.size() != 0 && tx_pending[0].cycle + 6 <= now)
      tx_check(tx_pending.pop_front());
    rx_accept(now);
  end

  // Everything sent has arrived and every open word has left
  function automatic bit drained();
    if (transit.size() != 0 || tx_pending.size() != 0 || rx_pending.size() != 0)
      return 0;
    for (int l = 0; l < LANES; l++)
      if (!eject[l].idle())
        return 0;
    return 1;
  endfunction

  function automatic string drain_report();
    string text;
    text = $sformatf("transit %0d flits, tx pending %0d, rx pending %0d", transit.size(), tx_pending.size(),
                     rx_pending.size());
    for (int l = 0; l < LANES; l++)
      text = {text, $sformatf(", lane %0d open %b%b expected %0d", l, eject[l].open[0], eject[l].open[1],
                              eject[l].expected.size())};
    return text;
  endfunction

endmodule
