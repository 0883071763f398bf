// Splits the inject buffer's head word into flits for the ring stop
module r2m_unpack
  import r2m_pkg::*;
(
  input  logic              clk_ring,
  input  logic              rst_ring_n,

  // Inject buffer
  input  logic [WORD_W-2:0] head,
  input  logic              filled,
  input  logic              filled_after_pop,
  output logic              pop,

  // Ring stop
  input  logic              taken,
  output logic              pending,
  output logic [FLIT_W-1:0] flit,
  output logic [DEST_W-1:0] dest
);

  // Head entry fields, with the flit 0 valid bit left out
  localparam int HEAD_VALID1 = WORD_VALID1 - 1;
  localparam int HEAD_DEST_LO = WORD_DEST_LO - 1;

  logic second_q;
  logic pending_q;
  logic last;

  // Flit select
  assign flit = second_q ? head[WORD_FLIT1_LO +: FLIT_W] : head[FLIT_W-1:0];
  assign dest = head[HEAD_DEST_LO +: DEST_W];
  assign last = second_q || !head[HEAD_VALID1];
  assign pop = taken && last;

  // Pending stays a register so that the ring stop sees no pointer compare in its cycle
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      second_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      pending_q <= pop ? filled_after_pop : filled;
      if (pop) begin
        second_q <= 1'b0;
      end else if (taken) begin
        second_q <= 1'b1;
      end
    end
  end

  assign pending = pending_q;

endmodule
