// Mesh port allocator: round-robin over the VCs that have a credit and a head word for this port, then
// round-robin between the two lanes of the chosen VC. We decide one mesh cycle ahead, from the heads that the
// queues will hold in the next cycle, and register the grant, so that it reaches the far taps of the
// half-width crossbar at the start of the cycle in which the word crosses. The credit is taken at the decision.
module r2m_alloc
  import r2m_pkg::*;
(
  input  logic               clk_mesh,
  input  logic               rst_mesh_n,
  input  logic [LANES-1:0]   request,
  input  logic [CLASSES-1:0] credit_available,
  output logic               claim_valid,
  output logic [1:0]         claim_vc,
  output logic [LANES-1:0]   grant,
  output logic               grant_valid,
  output logic [1:0]         grant_vc
);

  logic [1:0]         last_vc_q;
  logic [CLASSES-1:0] last_lane_q;
  logic [CLASSES-1:0] vc_request;
  logic [1:0]         candidate;
  logic [1:0]         chosen_vc;
  logic               chosen_lane;
  logic               found;
  logic [LANES-1:0]   grant_next;
  logic [LANES-1:0]   grant_q;
  logic               grant_valid_q;
  logic [1:0]         grant_vc_q;

  always_comb begin
    for (int vc = 0; vc < CLASSES; vc++)
      vc_request[vc] = (request[2*vc] | request[2*vc+1]) & credit_available[vc];
  end

  // VC choice, starting after the last VC served
  always_comb begin
    found = 1'b0;
    chosen_vc = last_vc_q;
    candidate = last_vc_q;
    for (int offset = 0; offset < CLASSES; offset++) begin
      candidate = candidate + 2'd1;
      if (!found && vc_request[candidate]) begin
        found = 1'b1;
        chosen_vc = candidate;
      end
    end
  end

  // Lane choice within the VC
  always_comb begin
    if (request[{chosen_vc, 1'b0}] & request[{chosen_vc, 1'b1}])
      chosen_lane = ~last_lane_q[chosen_vc];
    else
      chosen_lane = request[{chosen_vc, 1'b1}];
  end

  always_comb begin
    grant_next = '0;
    grant_next[{chosen_vc, chosen_lane}] = found;
  end

  assign claim_valid = found;
  assign claim_vc = found ? chosen_vc : 2'd0;

  // Round-robin state and grant
  always_ff @(posedge clk_mesh) begin
    if (!rst_mesh_n) begin
      last_vc_q <= 2'd3;
      last_lane_q <= '1;
      grant_q <= '0;
      grant_valid_q <= 1'b0;
      grant_vc_q <= 2'd0;
    end else begin
      if (found) begin
        last_vc_q <= chosen_vc;
        last_lane_q[chosen_vc] <= chosen_lane;
      end
      grant_q <= grant_next;
      grant_valid_q <= found;
      grant_vc_q <= claim_vc;
    end
  end

  assign grant = grant_q;
  assign grant_valid = grant_valid_q;
  assign grant_vc = grant_vc_q;

endmodule
