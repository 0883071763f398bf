// Reference model of r2m_top as seen at its ports: formats, route table, mesh link credits, error bits
package r2m_model_pkg;

  localparam int LANES = 8;
  localparam int CLASSES = 4;
  localparam int PORTS = 2;
  localparam int CORES = 64;
  localparam int QUEUE_WORDS = 64;
  localparam int RATIO_DEPTH = 8;
  localparam int TRANSIT_CREDITS = 32;
  localparam int LINK_WAIT = 8;
  localparam int MARK_TIMEOUT = 255;
  localparam int ROUTE_SETTLE = 4;
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // Route codes
  localparam logic [1:0] ROUTE_PORT0 = 2'd0;
  localparam logic [1:0] ROUTE_PORT1 = 2'd1;
  localparam logic [1:0] ROUTE_CW = 2'd2;
  localparam logic [1:0] ROUTE_CCW = 2'd3;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_INJECT_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_PACK_WAIT = 12'h014;
  localparam logic [11:0] ADDR_RESERVE_PERIOD = 12'h018;
  localparam logic [11:0] ADDR_ERROR = 12'h01C;
  localparam logic [11:0] ADDR_TRANSIT_EMPTY = 12'h020;
  localparam logic [11:0] ADDR_ROUTE = 12'h400;

  localparam int INJECT_LIMIT_RESET = 8;
  localparam int PACK_WAIT_RESET = 16;
  localparam int RESERVE_PERIOD_RESET = 64;

  localparam int ERROR_SYNC = 0;
  localparam int ERROR_EJECT_ROUTE = 1;
  localparam int ERROR_TRANSIT_ROUTE = 2;

  // Core state of one ring cycle, as the testbench knows it from rst_n and div_sync
  localparam int CORE_RUN = 0;
  localparam int CORE_EDGE = 1;
  localparam int CORE_RESET = 2;

  typedef logic [123:0] flit_t;
  typedef logic [255:0] word_t;

  typedef struct packed {
    logic [2:0] user;
    logic       starved;
    logic       reserved;
    logic [5:0] dest;
    logic       valid;
  } tag_t;

  typedef struct packed {
    tag_t  tag;
    flit_t flit;
  } slot_t;

  // Flit payload
  //
  // The testbench numbers every flit it makes: bits 3:0 hold the source (a lane, or 8 + port for
  // flits that came from the mesh), bits 9:4 the destination, bits 31:10 a serial number and bit 32
  // marks a burst. The other bits are random, so every bit of the data path toggles.

  localparam int SOURCE_MESH = 8;

  function automatic flit_t make_flit(int source, logic [5:0] dest, int serial, bit burst);
    flit_t flit;
    flit[63:32] = $urandom;
    flit[95:64] = $urandom;
    flit[123:96] = 28'($urandom);
    flit[3:0] = 4'(source);
    flit[9:4] = dest;
    flit[31:10] = 22'(serial);
    flit[32] = burst;
    return flit;
  endfunction

  function automatic int flit_source(flit_t flit);
    return int'(flit[3:0]);
  endfunction

  function automatic int flit_serial(flit_t flit);
    return int'(flit[31:10]);
  endfunction

  function automatic bit flit_burst(flit_t flit);
    return flit[32];
  endfunction

  // Mesh word

  function automatic word_t make_word(logic [5:0] dest, flit_t flit0, bit pair, flit_t flit1);
    word_t word;
    word = '0;
    word[123:0] = flit0;
    if (pair)
      word[247:124] = flit1;
    word[248] = 1'b1;
    word[249] = pair;
    word[255:250] = dest;
    return word;
  endfunction

  function automatic logic [5:0] word_dest(word_t word);
    return word[255:250];
  endfunction

  function automatic bit word_pair(word_t word);
    return word[249];
  endfunction

  function automatic flit_t word_flit0(word_t word);
    return word[123:0];
  endfunction

  function automatic flit_t word_flit1(word_t word);
    return word[247:124];
  endfunction

  function automatic string word_text(word_t word);
    return $sformatf("dest %0d valid %b%b src %0d serial %0d/%0d", word[255:250], word[249], word[248],
                     flit_source(word[123:0]), flit_serial(word[123:0]), flit_serial(word[247:124]));
  endfunction

  function automatic string slot_text(slot_t slot);
    return $sformatf("v%b dest %0d res %b starved %b user %0d src %0d serial %0d", slot.tag.valid, slot.tag.dest,
                     slot.tag.reserved, slot.tag.starved, slot.tag.user, flit_source(slot.flit),
                     flit_serial(slot.flit));
  endfunction

  function automatic bit code_is_mesh(logic [1:0] code);
    return code[1] == 1'b0;
  endfunction

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Divided clock: the edge that starts ring cycle c is a mesh edge when (c - phase) is a multiple of ratio.
  // During a core reset the divider may already run at the ratio that the reset will load.

  class r2m_clock_model;
    int ratio;
    int ratio_loading;
    longint phase;

    function new();
      ratio = 2;
      ratio_loading = 2;
      phase = 1;
    endfunction

    function bit mesh_edge(longint cycle);
      return (cycle - phase) % ratio == 0;
    endfunction

    function bit maybe_mesh_edge(longint cycle);
      return mesh_edge(cycle) || (cycle - phase) % ratio_loading == 0;
    endfunction

    function longint next_edge(longint from, int step);
      longint cycle;
      cycle = from;
      while ((cycle - phase) % step != 0)
        cycle++;
      return cycle;
    endfunction
  endclass

  // Route table
  //
  // A write is open from its start until settle() names the ring cycle from which only the new entry is
  // used. In between, a lookup may see either entry.

  class r2m_route_model;
    logic [1:0] entry[CORES];
    logic [1:0] earlier[CORES];
    longint settled[CORES];

    function new();
      for (int d = 0; d < CORES; d++)
        entry[d] = ROUTE_CW;
      reset_all(0);
    endfunction

    // Power-on, with the old entries still in use up to the given cycle
    function void reset_all(longint cycle);
      for (int d = 0; d < CORES; d++) begin
        earlier[d] = entry[d];
        entry[d] = ROUTE_CW;
        settled[d] = cycle;
      end
    endfunction

    function void change(int d, logic [1:0] code);
      earlier[d] = entry[d];
      entry[d] = code;
      settled[d] = NEVER;
    endfunction

    function void settle(int d, longint cycle);
      settled[d] = cycle;
    endfunction

    function bit unsettled(int d, longint now);
      return now < settled[d] && earlier[d] != entry[d];
    endfunction

    function bit may_eject(int d, longint now);
      return code_is_mesh(entry[d]) || (unsettled(d, now) && code_is_mesh(earlier[d]));
    endfunction

    function bit sure_eject(int d, longint now);
      return code_is_mesh(entry[d]) && !unsettled(d, now);
    endfunction

    function bit sure_ring(int d, longint now);
      return !may_eject(d, now);
    endfunction

    // An ejection head goes to the port its entry names, or to port 0 on a ring entry
    function int eject_port(int d);
      return code_is_mesh(entry[d]) ? int'(entry[d]) : 0;
    endfunction

    // A transit head goes to the lane its entry names, or clockwise on a mesh entry
    function int transit_lane(int cls, int d);
      return entry[d] == ROUTE_CCW ? 2 * cls + 1 : 2 * cls;
    endfunction
  endclass

  // The router's end of one mesh link
  //
  // Transmit side: the router returns depth[vc] credits after link reset and one for each word that it
  // drains, and the block may use a credit from the mesh cycle after the one that carried it. Receive
  // side: the block waits LINK_WAIT mesh cycles after link reset, returns TRANSIT_CREDITS on every VC
  // one per mesh cycle, then one per word that leaves a transit queue. A late router (count_from above 0)
  // only counts credits from that mesh cycle after link reset on, as a router port still leaving its
  // own reset would.

  class r2m_link_model;
    int port;
    int depth[CLASSES];
    int held[CLASSES];
    int owed[CLASSES];
    int returned[CLASSES];
    int received[CLASSES];
    bit returning[CLASSES];
    int credits[CLASSES];
    int missed[CLASSES];
    int count_from;
    bit up;
    int since_up;
    int ups;
    longint fall_cycle;

    function new(int port_number);
      port = port_number;
      ups = 0;
      count_from = 0;
      fall_cycle = -1;
      for (int c = 0; c < CLASSES; c++)
        depth[c] = 16;
      link_reset();
    endfunction

    function void link_reset();
      up = 0;
      since_up = 0;
      for (int c = 0; c < CLASSES; c++) begin
        held[c] = 0;
        owed[c] = 0;
        returned[c] = 0;
        received[c] = 0;
        returning[c] = 0;
        credits[c] = 0;
        missed[c] = 0;
      end
    endfunction

    // First mesh cycle with link reset low, which starts at ring cycle start
    function void link_up(longint start);
      up = 1;
      since_up = 0;
      ups++;
      fall_cycle = start;
      for (int c = 0; c < CLASSES; c++)
        owed[c] = depth[c];
    endfunction

    // Called at the end of each mesh cycle, after tx_word has judged that cycle's word
    function void cycle_end();
      for (int c = 0; c < CLASSES; c++) begin
        if (returning[c])
          returned[c]++;
        returning[c] = 0;
      end
    endfunction

    function string tx_word(int vc);
      if (received[vc] >= returned[vc])
        return $sformatf("port %0d sent a VC %0d word without a credit (%0d words on %0d credits)", port, vc,
                         received[vc] + 1, returned[vc]);
      received[vc]++;
      held[vc]++;
      return "";
    endfunction

    function void drain(int vc);
      held[vc]--;
      owed[vc]++;
    endfunction

    // Credit bits for the next mesh cycle
    function logic [3:0] next_credits(logic [3:0] allowed);
      logic [3:0] bits;
      for (int c = 0; c < CLASSES; c++) begin
        bits[c] = allowed[c] && owed[c] > 0;
        if (bits[c]) begin
          owed[c]--;
          returning[c] = 1;
        end
      end
      return bits;
    endfunction

    // Called once per mesh cycle while the link is up, with the block's credit bits of that cycle
    function string rx_credit(logic [3:0] bits);
      string fault;
      fault = "";
      if (since_up < LINK_WAIT) begin
        if (bits != 4'h0)
          fault = $sformatf("port %0d returned credits %b in mesh cycle %0d after link reset, expected none", port,
                            bits, since_up);
      end else if (since_up < LINK_WAIT + TRANSIT_CREDITS) begin
        if (bits != 4'hf)
          fault = $sformatf("port %0d returned credits %b in mesh cycle %0d after link reset, expected 1111", port,
                            bits, since_up);
      end
      for (int c = 0; c < CLASSES; c++)
        if (bits[c] && since_up < count_from) begin
          missed[c]++;
        end else if (bits[c]) begin
          credits[c]++;
          if (credits[c] > TRANSIT_CREDITS && fault == "")
            fault = $sformatf("port %0d VC %0d holds %0d credits, more than %0d", port, c, credits[c],
                              TRANSIT_CREDITS);
        end
      since_up++;
      return fault;
    endfunction

    function bit settled();
      if (!up || since_up < LINK_WAIT + TRANSIT_CREDITS)
        return 0;
      for (int c = 0; c < CLASSES; c++)
        if (held[c] != 0 || owed[c] != 0 || credits[c] != TRANSIT_CREDITS)
          return 0;
      return 1;
    endfunction
  endclass

  // Sticky error bits
  //
  // expect_set follows the events the testbench caused. A bit whose event may or may not have happened
  // (a route change racing a head) is marked unsure until the next read, which then decides it.

  class r2m_error_model;
    bit expect_set[3];
    bit unsure[3];
    int events[3];

    function new();
      clear_all();
      for (int b = 0; b < 3; b++)
        events[b] = 0;
    endfunction

    function void clear_all();
      for (int b = 0; b < 3; b++) begin
        expect_set[b] = 0;
        unsure[b] = 0;
      end
    endfunction

    function void raise(int b);
      expect_set[b] = 1;
      events[b]++;
    endfunction

    function void maybe(int b);
      unsure[b] = 1;
    endfunction

    function void write_one(logic [2:0] bits);
      for (int b = 0; b < 3; b++)
        if (bits[b]) begin
          expect_set[b] = 0;
          unsure[b] = 0;
        end
    endfunction

    function logic [31:0] expected();
      return {29'd0, expect_set[2], expect_set[1], expect_set[0]};
    endfunction

    function string check(logic [31:0] value);
      if (value[31:3] != 0)
        return $sformatf("ERROR reads %h, bits above 2 set", value);
      for (int b = 0; b < 3; b++) begin
        if (unsure[b]) begin
          expect_set[b] = value[b];
          unsure[b] = 0;
        end else if (value[b] != expect_set[b]) begin
          return $sformatf("ERROR bit %0d reads %b, expected %b", b, value[b], expect_set[b]);
        end
      end
      return "";
    endfunction
  endclass

endpackage
