// Traffic settings and counters of one ring, shared between its agent and the tests
package r2m_bench_pkg;

  // A slot that leaves ring_out in cycle n comes back on ring_in in cycle n + RING_SLOTS, so a round trip is
  // RING_SLOTS + 2 ring cycles
  localparam int RING_SLOTS = 23;

  class r2m_ring_traffic;
    // Settings
    int mesh_permille;
    int local_permille;
    int mesh_dests[$];
    int local_dests[$];
    bit in_order;
    int burst_left;
    bit strip_reserved;
    bit fill_local;
    bit fill_mesh;
    bit starve_mesh;
    bit drop_starved;
    bit keep_rerouted;
    bit slot_dests;
    int ring_slots;
    bit clear_ring;

    // Counters
    int made_mesh;
    int rerouted;
    int ejected;
    int burst_ejected;
    longint burst_first;
    longint burst_last;
    longint last_eject;
    longint first_eject;
    int longest_pass;

    // Refused passes of each flit for the mesh still on the ring, by serial number
    int refused[int];
    int most_refused;

    // Starved mark as seen on the ring. starved_pass is the last refused pass of a flit that left
    // starved. From watch_from on, the first new mark is kept with the starved pass before it, and
    // so is a flit refused without the mark after the timeout and before any new mark.
    longint starved_pass;
    int starved_dropped;
    longint watch_from;
    longint first_mark;
    longint pass_before_mark;
    longint late_refusal;
    longint pass_before_late;

    function new();
      mesh_permille = 0;
      local_permille = 0;
      in_order = 0;
      burst_left = 0;
      strip_reserved = 0;
      fill_local = 0;
      fill_mesh = 0;
      starve_mesh = 0;
      drop_starved = 0;
      keep_rerouted = 0;
      slot_dests = 0;
      ring_slots = RING_SLOTS;
      clear_ring = 0;
      made_mesh = 0;
      rerouted = 0;
      ejected = 0;
      last_eject = 0;
      first_eject = -1;
      longest_pass = 0;
      most_refused = 0;
      starved_pass = -1;
      starved_dropped = 0;
      watch_from = -1;
      clear_burst();
      clear_watch();
    endfunction

    function void clear_watch();
      first_mark = -1;
      pass_before_mark = -1;
      late_refusal = -1;
      pass_before_late = -1;
    endfunction

    function void watch_marks(longint from);
      clear_watch();
      watch_from = from;
    endfunction

    function void clear_burst();
      burst_ejected = 0;
      burst_first = -1;
      burst_last = -1;
    endfunction

    function int outstanding();
      return made_mesh - ejected - rerouted;
    endfunction

    function int round_trip();
      return ring_slots + 2;
    endfunction

    // Flits lost to a scan shift are no longer expected
    function void forget();
      made_mesh = ejected + rerouted;
      refused.delete();
    endfunction

    function void set(int mesh, int local_rate, int first_dest, int dest_count, bit ordered);
      mesh_permille = mesh;
      local_permille = local_rate;
      in_order = ordered;
      mesh_dests.delete();
      for (int d = 0; d < dest_count; d++)
        mesh_dests.push_back(first_dest + d);
    endfunction

    function void set_dests(int dests[$]);
      mesh_dests = dests;
    endfunction

    function void stop();
      mesh_permille = 0;
      local_permille = 0;
      burst_left = 0;
      fill_local = 0;
      fill_mesh = 0;
      starve_mesh = 0;
    endfunction
  endclass

endpackage
