// Lane partition: one ring stop with its packing, ratio buffers and queue credits
module r2m_lane
  import r2m_pkg::*;
#(
  parameter int RATIO_DEPTH = 8
) (
  input  logic              clk_ring,
  input  logic              clk_mesh,
  input  logic              rst_ring_n,
  input  logic              rst_mesh_n,
  input  logic              scan_en,
  input  logic [1:0]        scan_in,
  output logic [1:0]        scan_out,

  // Ring, clk_ring
  input  logic [FLIT_W-1:0] ring_in_flit,
  input  logic [TAG_W-1:0]  ring_in_tag,
  output logic [FLIT_W-1:0] ring_out_flit,
  output logic [TAG_W-1:0]  ring_out_tag,

  // Configuration, clk_ring
  input  logic [CORES-1:0]  cfg_eject_mask,
  input  logic [3:0]        cfg_inject_limit,
  input  logic [7:0]        cfg_pack_wait,
  input  logic [7:0]        cfg_reserve_period,

  // Ejection queue, clk_mesh
  output logic              eject_valid,
  output logic [WORD_W-1:0] eject_word,
  input  logic              eject_credit,

  // Transit queue, clk_mesh
  input  logic              inject_valid,
  input  logic [WORD_W-1:0] inject_word,
  output logic              inject_ready
);

  logic                   ring_reset_n_q;
  logic                   mesh_reset_n_q;
  logic                   scan_ring_q;
  logic                   scan_mesh_q;

  logic                   eject;
  logic [1:0]             eject_hit;
  logic                   eject_new;
  logic [FLIT_W-1:0]      eject_flit;
  logic [DEST_W-1:0]      eject_dest;
  logic [1:0]             open_valid;
  logic [1:0][DEST_W-1:0] open_dest;
  logic                   space_available;
  logic                   credit_available;
  logic                   space_available_two;
  logic                   credit_available_two;
  logic [3:0]             buffer_used;
  logic                   buffer_write;
  logic [WORD_W-2:0]      buffer_write_data;

  logic                   inject_pending;
  logic [FLIT_W-1:0]      inject_flit;
  logic [DEST_W-1:0]      inject_dest;
  logic                   inject_taken;
  logic                   inject_pop;
  logic [WORD_W-2:0]      inject_head;
  logic                   inject_filled;
  logic                   inject_filled_after_pop;

  // Both resets are registered once more so that the wire from the top gets a whole cycle.
  // A slot that is on ring_in in a cycle when rst_ring_n is high is then handled normally.
  always_ff @(posedge clk_ring) begin
    ring_reset_n_q <= rst_ring_n;
  end

  always_ff @(posedge clk_mesh) begin
    mesh_reset_n_q <= rst_mesh_n;
  end

  // Scan outputs
  // The chains are stitched after synthesis, and the scan script moves each scan_out onto the
  // last flop of its chain. Until then one flop per chain clock drives it, because a tied output
  // would be a constant port in the synthesized netlist.
  always_ff @(posedge clk_ring) begin
    scan_ring_q <= scan_in[0];
  end

  always_ff @(posedge clk_mesh) begin
    scan_mesh_q <= scan_in[1];
  end

  assign scan_out = {scan_mesh_q, scan_ring_q};

  r2m_ring_stop u_ring_stop (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_reset_n_q),
    .ring_in_flit(ring_in_flit),
    .ring_in_tag(ring_in_tag),
    .ring_out_flit(ring_out_flit),
    .ring_out_tag(ring_out_tag),
    .cfg_eject_mask(cfg_eject_mask),
    .cfg_inject_limit(cfg_inject_limit),
    .cfg_reserve_period(cfg_reserve_period),
    .credit_available(credit_available),
    .space_available(space_available),
    .credit_available_two(credit_available_two),
    .space_available_two(space_available_two),
    .open_valid(open_valid),
    .open_dest(open_dest),
    .eject(eject),
    .eject_hit(eject_hit),
    .eject_new(eject_new),
    .eject_flit(eject_flit),
    .eject_dest(eject_dest),
    .inject_pending(inject_pending),
    .inject_flit(inject_flit),
    .inject_dest(inject_dest),
    .inject_taken(inject_taken)
  );

  r2m_pack #(
    .DEPTH(RATIO_DEPTH)
  ) u_pack (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_reset_n_q),
    .cfg_pack_wait(cfg_pack_wait),
    .eject(eject),
    .eject_hit(eject_hit),
    .eject_flit(eject_flit),
    .eject_dest(eject_dest),
    .open_valid(open_valid),
    .open_dest(open_dest),
    .space_available(space_available),
    .space_available_two(space_available_two),
    .buffer_used(buffer_used),
    .write(buffer_write),
    .write_data(buffer_write_data)
  );

  r2m_eject_buffer #(
    .DEPTH(RATIO_DEPTH)
  ) u_eject_buffer (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(ring_reset_n_q),
    .rst_mesh_n(mesh_reset_n_q),
    .scan_en(scan_en),
    .write(buffer_write),
    .write_data(buffer_write_data),
    .used(buffer_used),
    .eject_valid(eject_valid),
    .eject_word(eject_word)
  );

  r2m_credit u_credit (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_reset_n_q),
    .eject_credit(eject_credit),
    .take(eject_new),
    .available(credit_available),
    .available_two(credit_available_two)
  );

  r2m_inject_buffer #(
    .DEPTH(RATIO_DEPTH)
  ) u_inject_buffer (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(ring_reset_n_q),
    .rst_mesh_n(mesh_reset_n_q),
    .scan_en(scan_en),
    .inject_valid(inject_valid),
    .inject_word(inject_word),
    .inject_ready(inject_ready),
    .pop(inject_pop),
    .head(inject_head),
    .filled(inject_filled),
    .filled_after_pop(inject_filled_after_pop)
  );

  r2m_unpack u_unpack (
    .clk_ring(clk_ring),
    .rst_ring_n(ring_reset_n_q),
    .head(inject_head),
    .filled(inject_filled),
    .filled_after_pop(inject_filled_after_pop),
    .pop(inject_pop),
    .taken(inject_taken),
    .pending(inject_pending),
    .flit(inject_flit),
    .dest(inject_dest)
  );

endmodule
