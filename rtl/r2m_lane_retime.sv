// One lane's configuration and ring-domain core reset, registered again beside the lane
//
// The eight copies share most of their inputs, and synthesis merges flops with equal inputs, so each copy
// is an instance of its own.
(* keep_hierarchy *)
module r2m_lane_retime
  import r2m_pkg::*;
(
  input  logic             clk_ring,
  input  logic             rst_ring_n,
  input  logic [CORES-1:0] eject_mask,
  input  logic [3:0]       inject_limit,
  input  logic [7:0]       pack_wait,
  input  logic [7:0]       reserve_period,
  output logic             lane_rst_ring_n,
  output logic [CORES-1:0] lane_eject_mask,
  output logic [3:0]       lane_inject_limit,
  output logic [7:0]       lane_pack_wait,
  output logic [7:0]       lane_reserve_period
);

  always_ff @(posedge clk_ring) begin
    lane_rst_ring_n <= rst_ring_n;
    lane_eject_mask <= eject_mask;
    lane_inject_limit <= inject_limit;
    lane_pack_wait <= pack_wait;
    lane_reserve_period <= reserve_period;
  end

endmodule
