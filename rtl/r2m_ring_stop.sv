// Ring stop of one lane
//
// A slot is registered on entry and again on exit with one ring cycle of logic between, so it
// leaves two cycles after it arrives. In that cycle we decide whether its flit is ejected,
// whether a flit from the mesh takes the slot, and whether the slot is marked reserved or
// starved. Every flag that the decision reads is a register, here or in the pack, credit and
// unpack units, so the cycle holds only the mask lookup, the compares and the slot mux.
module r2m_ring_stop
  import r2m_pkg::*;
(
  input  logic                   clk_ring,
  input  logic                   rst_ring_n,

  // Ring
  input  logic [FLIT_W-1:0]      ring_in_flit,
  input  logic [TAG_W-1:0]       ring_in_tag,
  output logic [FLIT_W-1:0]      ring_out_flit,
  output logic [TAG_W-1:0]       ring_out_tag,

  // Configuration
  input  logic [CORES-1:0]       cfg_eject_mask,
  input  logic [3:0]             cfg_inject_limit,
  input  logic [7:0]             cfg_reserve_period,

  // Eject side
  input  logic                   credit_available,
  input  logic                   space_available,
  input  logic                   credit_available_two,
  input  logic                   space_available_two,
  input  logic [1:0]             open_valid,
  input  logic [1:0][DEST_W-1:0] open_dest,
  output logic                   eject,
  output logic [1:0]             eject_hit,
  output logic                   eject_new,
  output logic [FLIT_W-1:0]      eject_flit,
  output logic [DEST_W-1:0]      eject_dest,

  // Inject side
  input  logic                   inject_pending,
  input  logic [FLIT_W-1:0]      inject_flit,
  input  logic [DEST_W-1:0]      inject_dest,
  output logic                   inject_taken
);

  localparam int USER_W = TAG_W - TAG_USER_LO;

  logic [FLIT_W-1:0] slot_flit_q;
  logic [TAG_W-1:0]  slot_tag_q;
  logic [FLIT_W-1:0] out_flit_q;
  logic [TAG_W-1:0]  out_tag_q;
  logic [FLIT_W-1:0] out_flit;
  logic [TAG_W-1:0]  out_tag;
  logic [FLIT_W-1:0] flit_if_ejected;
  logic [FLIT_W-1:0] flit_if_kept;

  logic [CORES-1:0]  eject_mask_q;
  logic [3:0]        inject_limit_q;
  logic [7:0]        reserve_period_q;

  logic              slot_valid;
  logic [DEST_W-1:0] slot_dest;
  logic              slot_reserved;
  logic              slot_starved;
  logic              eligible;
  logic              ring_bound;
  logic              new_word_allowed;
  logic              refused;
  logic              mark_flit;
  logic              starved_refused;
  logic              inject_allowed;
  logic              reserve_now;
  logic              reserved_out;
  logic              slot_free;
  logic              limit_pass;
  logic              counted_injection;

  logic [3:0]        inject_count_q;
  logic              limit_reached_q;
  logic [4:0]        inject_count_next;
  logic              limit_on;

  logic [7:0]        reserve_count_q;
  logic              reserve_due_q;
  logic [7:0]        reserve_count_next;

  logic              mark_q;
  logic              mark_expired_q;
  logic [7:0]        mark_timer_q;

  // Slot registers, with no core reset so that a ring in reset still passes its traffic
  always_ff @(posedge clk_ring) begin
    slot_flit_q <= ring_in_flit;
    slot_tag_q <= ring_in_tag;
    out_flit_q <= out_flit;
    out_tag_q <= out_tag;
  end

  always_ff @(posedge clk_ring) begin
    eject_mask_q <= cfg_eject_mask;
    inject_limit_q <= cfg_inject_limit;
    reserve_period_q <= cfg_reserve_period;
  end

  // Slot fields
  assign slot_valid = slot_tag_q[TAG_VALID];
  assign slot_dest = slot_tag_q[TAG_DEST_LO +: DEST_W];
  assign slot_reserved = slot_tag_q[TAG_RESERVED];
  assign slot_starved = slot_tag_q[TAG_STARVED];

  // Eject decision
  assign eject_hit[0] = open_valid[0] && open_dest[0] == slot_dest;
  assign eject_hit[1] = open_valid[1] && open_dest[1] == slot_dest;
  assign eligible = rst_ring_n && slot_valid && eject_mask_q[slot_dest];
  // While a mark is outstanding, other flits leave one credit and one entry for the marked flit
  assign new_word_allowed = credit_available && space_available &&
                            (slot_starved || !mark_q || (credit_available_two && space_available_two));
  assign eject = eligible && ((|eject_hit) || new_word_allowed);
  assign eject_new = eject && !(|eject_hit);
  assign eject_flit = slot_flit_q;
  assign eject_dest = slot_dest;

  // Refused and rerouted flits
  assign refused = eligible && !eject;
  assign mark_flit = refused && !mark_q;
  assign starved_refused = refused && slot_starved;
  assign ring_bound = rst_ring_n && slot_valid && !eject_mask_q[slot_dest];

  // Inject decision
  // A free slot arrives empty or loses its flit to ejection in this cycle, and a due reserved
  // mark lands on it as well, so a slot marked now can take a flit at once.
  assign slot_free = !slot_valid || eject;
  assign inject_allowed = rst_ring_n && inject_pending && (slot_reserved || reserve_due_q || !limit_reached_q);
  assign inject_taken = inject_allowed && slot_free;
  assign reserve_now = rst_ring_n && reserve_due_q && !slot_reserved && slot_free;
  assign reserved_out = slot_reserved || reserve_now;
  assign limit_pass = rst_ring_n && slot_free && !reserved_out && limit_reached_q;
  assign counted_injection = inject_taken && !reserved_out;

  // Slot mux
  // eject settles last in the cycle, so both outcomes of the flit field are set up from
  // registers and eject picks one. This keeps the gating with inject_allowed off its 124 selects.
  assign flit_if_ejected = inject_allowed ? inject_flit : slot_flit_q;
  assign flit_if_kept = (inject_allowed && !slot_valid) ? inject_flit : slot_flit_q;
  assign out_flit = eject ? flit_if_ejected : flit_if_kept;

  always_comb begin
    out_tag = slot_tag_q;
    out_tag[TAG_RESERVED] = reserved_out;
    if (inject_taken) begin
      out_tag[TAG_VALID] = 1'b1;
      out_tag[TAG_DEST_LO +: DEST_W] = inject_dest;
      out_tag[TAG_STARVED] = 1'b0;
      out_tag[TAG_USER_LO +: USER_W] = '0;
    end else if (eject) begin
      out_tag[TAG_VALID] = 1'b0;
      out_tag[TAG_STARVED] = 1'b0;
    end else if (mark_flit) begin
      out_tag[TAG_STARVED] = 1'b1;
    end else if (ring_bound) begin
      out_tag[TAG_STARVED] = 1'b0;
    end
  end

  assign ring_out_flit = out_flit_q;
  assign ring_out_tag = out_tag_q;

  // Injection limit. Once the count is reached, the next free unreserved slot passes and clears
  // it whether or not a flit is waiting.
  assign limit_on = inject_limit_q != 4'd0;
  assign inject_count_next = {1'b0, inject_count_q} + 5'd1;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      inject_count_q <= '0;
      limit_reached_q <= 1'b0;
    end else if (limit_pass) begin
      inject_count_q <= '0;
      limit_reached_q <= 1'b0;
    end else if (counted_injection) begin
      inject_count_q <= inject_count_next[3:0];
      limit_reached_q <= limit_on && inject_count_next >= {1'b0, inject_limit_q};
    end else begin
      limit_reached_q <= limit_on && inject_count_q >= inject_limit_q;
    end
  end

  // Reserved slot marking
  assign reserve_count_next = (&reserve_count_q) ? reserve_count_q : reserve_count_q + 8'd1;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      reserve_count_q <= '0;
      reserve_due_q <= 1'b0;
    end else if (reserved_out) begin
      reserve_count_q <= '0;
      reserve_due_q <= 1'b0;
    end else begin
      reserve_count_q <= reserve_count_next;
      reserve_due_q <= reserve_period_q != 8'd0 && reserve_count_next >= reserve_period_q;
    end
  end

  // Starved mark
  // A marked flit that passes refused restarts the 255 cycles, so the mark lapses only once no
  // such flit has come round for that long, after it left the ring or its route changed.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      mark_q <= 1'b0;
      mark_timer_q <= '0;
      mark_expired_q <= 1'b0;
    end else if (mark_flit || starved_refused) begin
      mark_q <= 1'b1;
      mark_timer_q <= '0;
      mark_expired_q <= 1'b0;
    end else if (mark_q) begin
      mark_q <= !(eject && slot_starved) && !mark_expired_q;
      mark_timer_q <= mark_timer_q + 8'd1;
      mark_expired_q <= mark_timer_q == 8'd253;
    end else begin
      mark_timer_q <= '0;
      mark_expired_q <= 1'b0;
    end
  end

endmodule
