// Route table: one 2-bit entry per destination core, reset only at power-on
//
// The top keeps four identical copies, and synthesis would merge their flops into one table, so each copy
// is kept as an instance of its own.
(* keep_hierarchy *)
module r2m_route_table
  import r2m_pkg::*;
(
  input  logic               clk_ring,
  input  logic               power_on,
  input  logic               write_enable,
  input  logic [DEST_W-1:0]  write_index,
  input  logic [1:0]         write_value,
  output logic [2*CORES-1:0] route,
  output logic [CORES-1:0]   eject_mask
);

  logic [2*CORES-1:0] route_q;

  always_ff @(posedge clk_ring) begin
    if (power_on)
      route_q <= {CORES{ROUTE_CW}};
    else
      for (int dest = 0; dest < CORES; dest++)
        if (write_enable && write_index == DEST_W'(dest))
          route_q[2*dest +: 2] <= write_value;
  end

  assign route = route_q;

  // Destinations served by a mesh port
  always_comb begin
    for (int dest = 0; dest < CORES; dest++)
      eject_mask[dest] = ~route_q[2*dest+1];
  end

endmodule
