// Route table: one 2-bit entry per destination core, reset only at power-on
//
// The top keeps four identical copies, and synthesis would merge their flops into one table, so each copy
// is kept as an instance of its own. Each copy also looks up the entries that its class pair's queues ask
// for, so that a queue gets two bits for a lookup instead of the whole table.
(* keep_hierarchy *)
module r2m_route_table
  import r2m_pkg::*;
#(
  parameter int QUERIES = 6
)
(
  input  logic               clk_ring,
  input  logic               power_on,
  input  logic               phase_last,
  input  logic               phase_last_next,
  input  logic               write_enable,
  input  logic [DEST_W-1:0]  write_index,
  input  logic [1:0]         write_value,
  input  logic [QUERIES-1:0][DEST_W-1:0] query_dest,
  output logic [QUERIES-1:0][1:0]        query_route,
  output logic [2*CORES-1:0] route,
  output logic [CORES-1:0]   eject_mask
);

  logic [2*CORES-1:0] route_q;
  logic               mesh_edge_q;

  // Writes land only at a ring edge that is also a mesh edge, so the allocators' lookups get a whole mesh
  // cycle. Each copy takes the divider's phase into a flop of its own, because one phase_last net to all
  // four copies ran across the whole die within a ring cycle.
  always_ff @(posedge clk_ring) begin
    mesh_edge_q <= phase_last_next;
  end

  always_ff @(posedge clk_ring) begin
    if (power_on)
      route_q <= {CORES{ROUTE_CW}};
    else
      for (int dest = 0; dest < CORES; dest++)
        if (write_enable && mesh_edge_q && write_index == DEST_W'(dest))
          route_q[2*dest +: 2] <= write_value;
  end

  // The copy of the phase is registered from the divider's own next value, so it never differs once both
  // flops have taken it. Neither has a reset, so they may power up different, and the check waits for the
  // power-on, as the top's check of the copies does. The flag is read by the assertion alone, so synthesis
  // removes it.
  bit power_on_seen = 1'b0;

  always @(posedge clk_ring)
    if (power_on)
      power_on_seen <= 1'b1;

  phase_copy_equal: assert property (
    @(posedge clk_ring) disable iff (power_on || !power_on_seen) mesh_edge_q == phase_last
  );

  assign route = route_q;

  for (genvar query = 0; query < QUERIES; query++) begin : lookup
    assign query_route[query] = route_q[2*query_dest[query] +: 2];
  end

  // Destinations served by a mesh port
  always_comb begin
    for (int dest = 0; dest < CORES; dest++)
      eject_mask[dest] = ~route_q[2*dest+1];
  end

endmodule
