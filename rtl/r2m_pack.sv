// Packer of ejected flits into mesh words
//
// We keep two open words, each holding one flit for its destination, and a flit that hits one
// closes it as flit 1. Any other ejected flit opens a word in a free slot or in the place of the
// older word, which then closes alone. A word also closes alone after PACK_WAIT cycles, but a close
// caused by a flit goes first, so a timed-out word can wait a cycle and still take a partner. Closed
// words are registered here and written to the eject buffer a cycle later from that register.
module r2m_pack
  import r2m_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                   clk_ring,
  input  logic                   rst_ring_n,
  input  logic [7:0]             cfg_pack_wait,

  // Ring stop
  input  logic                   eject,
  input  logic [1:0]             eject_hit,
  input  logic [FLIT_W-1:0]      eject_flit,
  input  logic [DEST_W-1:0]      eject_dest,
  output logic [1:0]             open_valid,
  output logic [1:0][DEST_W-1:0] open_dest,
  output logic                   space_available,
  output logic                   space_available_two,

  // Eject buffer
  input  logic [3:0]             buffer_used,
  output logic                   write,
  output logic [WORD_W-2:0]      write_data
);

  // Buffer entry fields, with the flit 0 valid bit left out
  localparam int ENTRY_VALID1 = WORD_VALID1 - 1;
  localparam int ENTRY_DEST_LO = WORD_DEST_LO - 1;

  logic [7:0]             pack_wait_q;
  logic [1:0]             valid_q;
  logic [1:0][DEST_W-1:0] dest_q;
  logic [1:0][FLIT_W-1:0] flit_q;
  logic [1:0][7:0]        age_q;
  logic [1:0]             expired_q;
  logic                   older_q;
  logic                   space_q;
  logic                   space_two_q;
  logic                   closed_valid_q;
  logic [WORD_W-2:0]      closed_word_q;

  logic                   hit_any;
  logic                   join_word;
  logic                   new_word;
  logic                   new_slot;
  logic                   evict;
  logic                   flit_close;
  logic                   flit_close_slot;
  logic [1:0]             timed_out;
  logic                   timeout_slot;
  logic                   close_slot;
  logic [1:0]             place;
  logic [1:0]             closing;
  logic [1:0][7:0]        age_next;
  logic [3:0]             reserved;
  logic                   close;
  logic [WORD_W-2:0]      close_word;

  always_ff @(posedge clk_ring) begin
    pack_wait_q <= cfg_pack_wait;
  end

  // Flit events
  assign hit_any = |eject_hit;
  assign join_word = eject && hit_any;
  assign new_word = eject && !hit_any;
  assign new_slot = valid_q[0] && (!valid_q[1] || older_q);
  assign evict = new_word && valid_q[0] && valid_q[1];

  // One close per cycle
  assign flit_close = join_word || evict;
  assign flit_close_slot = hit_any ? eject_hit[1] : older_q;
  assign timed_out = valid_q & expired_q;
  assign timeout_slot = (&timed_out) ? older_q : timed_out[1];
  assign close_slot = flit_close ? flit_close_slot : timeout_slot;
  assign close = flit_close || (|timed_out);

  // Closed word
  assign close_word[FLIT_W-1:0] = flit_q[close_slot];
  assign close_word[WORD_FLIT1_LO +: FLIT_W] = join_word ? eject_flit : '0;
  assign close_word[ENTRY_VALID1] = join_word;
  assign close_word[ENTRY_DEST_LO +: DEST_W] = dest_q[close_slot];

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      closed_valid_q <= 1'b0;
    end else begin
      closed_valid_q <= close;
    end
  end

  always_ff @(posedge clk_ring) begin
    closed_word_q <= close_word;
  end

  assign write = closed_valid_q;
  assign write_data = closed_word_q;

  // Slot control
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign place[slot] = new_word && new_slot == 1'(slot);
    assign closing[slot] = close && close_slot == 1'(slot);
    assign age_next[slot] = (&age_q[slot]) ? age_q[slot] : age_q[slot] + 8'd1;

    always_ff @(posedge clk_ring) begin
      if (!rst_ring_n) begin
        valid_q[slot] <= 1'b0;
        age_q[slot] <= '0;
        expired_q[slot] <= 1'b0;
      end else if (place[slot]) begin
        valid_q[slot] <= 1'b1;
        age_q[slot] <= '0;
        expired_q[slot] <= pack_wait_q == 8'd0;
      end else begin
        if (closing[slot]) begin
          valid_q[slot] <= 1'b0;
        end
        age_q[slot] <= age_next[slot];
        expired_q[slot] <= age_next[slot] >= pack_wait_q;
      end
    end

    always_ff @(posedge clk_ring) begin
      if (place[slot]) begin
        dest_q[slot] <= eject_dest;
        flit_q[slot] <= eject_flit;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      older_q <= 1'b0;
    end else if (new_word) begin
      older_q <= !new_slot;
    end
  end

  // Buffer space counts the open and closed words, which already hold their entries. The buffer
  // is empty after reset, so the first flit after it may open a word.
  assign reserved = buffer_used + {3'd0, valid_q[0]} + {3'd0, valid_q[1]} + {3'd0, closed_valid_q};

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      space_q <= 1'b1;
      space_two_q <= 1'b1;
    end else if (new_word) begin
      space_q <= reserved < 4'(DEPTH - 1);
      space_two_q <= reserved < 4'(DEPTH - 2);
    end else begin
      space_q <= reserved < 4'(DEPTH);
      space_two_q <= reserved < 4'(DEPTH - 1);
    end
  end

  assign open_valid = valid_q;
  assign open_dest = dest_q;
  assign space_available = space_q;
  assign space_available_two = space_two_q;

endmodule
