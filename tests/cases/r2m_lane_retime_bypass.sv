// Bad case for the lane_timing run: the lanes' configuration and ring reset taken straight from the
// registers and the divider, one ring cycle early. Built in place of rtl/r2m_lane_retime.sv.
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

  logic unused_clock;

  assign unused_clock = clk_ring;
  assign lane_rst_ring_n = rst_ring_n;
  assign lane_eject_mask = eject_mask;
  assign lane_inject_limit = inject_limit;
  assign lane_pack_wait = pack_wait;
  assign lane_reserve_period = reserve_period;

endmodule
