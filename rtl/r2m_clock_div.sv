// Clock root: the mesh clock divider and the core resets. A counter on clk_ring opens the clock gate for one
// ring cycle in every two or four, so every clk_mesh edge is a clk_ring edge. The counter runs at the loaded
// ratio in and out of reset, and a div_sync pulse during core reset sets its phase. The core leaves reset at a
// mesh edge once rst_n has risen and the phase is valid for the ratio in use.
module r2m_clock_div (
  input  logic clk_ring,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic div_sync,
  input  logic test_mode,
  input  logic ratio_select,
  output logic clk_mesh,
  output logic clk_apb,
  output logic rst_ring_n,
  output logic rst_mesh_n,
  output logic core_reset,
  output logic power_on,
  output logic ratio_loaded,
  output logic sync_error,
  output logic phase_first,
  output logic phase_second,
  output logic phase_last,
  output logic phase_last_next
);

  logic       reset_sync_n;
  logic       preset_sync_n;
  logic       ratio_sync;
  logic       core_reset_q;
  logic       power_on_q;
  logic [3:0] power_on_history_q;
  logic       power_on_settled;
  logic       ratio_loaded_q;
  logic       phase_valid_q;
  logic       link_down_q;
  logic       reset_settled;
  logic [1:0] count_q;
  logic       gate_enable_q;
  logic       phase_first_q;
  logic       phase_second_q;
  logic       sync_error_q;
  logic       mesh_reset_n_q;
  logic       ratio_change;
  logic       phase_set;
  logic       release_core;
  logic [1:0] last_count;
  logic [1:0] count_next;

  // Synchronizers
  r2m_sync u_reset_sync (
    .clk(clk_ring),
    .rst_n(1'b1),
    .d(rst_n),
    .q(reset_sync_n)
  );

  r2m_sync u_preset_sync (
    .clk(clk_ring),
    .rst_n(1'b1),
    .d(presetn),
    .q(preset_sync_n)
  );

  r2m_sync u_ratio_sync (
    .clk(clk_ring),
    .rst_n(1'b1),
    .d(ratio_select),
    .q(ratio_sync)
  );

  // Power-on: an overlap of the core reset and the APB reset
  always_ff @(posedge clk_ring) begin
    power_on_q <= core_reset_q & ~preset_sync_n;
  end

  always_ff @(posedge clk_ring) begin
    power_on_history_q <= {power_on_history_q[2:0], power_on_q};
  end

  // Mesh ports in link reset
  // The ports raise link_rst at the first mesh edge of a core reset, and until then a router may still take a
  // word from us. The ratio, the phase and the configuration that power-on resets therefore wait for that edge,
  // at power-on too. The count wraps within four ring cycles from any value, so after four cycles of power-on an
  // edge has passed even when the count itself is not known, as in a four-state simulation from power-up.
  always_ff @(posedge clk_ring) begin
    if (!core_reset_q)
      link_down_q <= 1'b0;
    else if (gate_enable_q || (&power_on_history_q))
      link_down_q <= 1'b1;
  end

  assign reset_settled = core_reset_q & link_down_q;
  assign power_on_settled = power_on_q & link_down_q;

  // Ratio and phase
  assign ratio_change = reset_settled & (ratio_sync != ratio_loaded_q);
  assign phase_set = reset_settled & div_sync;

  always_ff @(posedge clk_ring) begin
    if (power_on_settled)
      ratio_loaded_q <= 1'b0;
    else if (reset_settled)
      ratio_loaded_q <= ratio_sync;
  end

  always_ff @(posedge clk_ring) begin
    if (power_on_settled)
      phase_valid_q <= 1'b0;
    else if (phase_set)
      phase_valid_q <= 1'b1;
    else if (ratio_change)
      phase_valid_q <= 1'b0;
  end

  // Core reset, released at a mesh edge
  assign release_core = phase_valid_q & gate_enable_q & link_down_q & ~ratio_change;

  always_ff @(posedge clk_ring) begin
    if (!reset_sync_n)
      core_reset_q <= 1'b1;
    else if (release_core)
      core_reset_q <= 1'b0;
  end

  // Phase counter
  // The counter and the phase flops have no reset, because the mesh logic needs its edges at the mesh rate
  // throughout the reset. Any power-up value wraps within one count, and a div_sync in reset sets the phase.
  assign last_count = ratio_loaded_q ? 2'd3 : 2'd1;

  always_comb begin
    if (phase_set)
      count_next = 2'd0;
    else if (count_q >= last_count)
      count_next = 2'd0;
    else
      count_next = count_q + 2'd1;
  end

  always_ff @(posedge clk_ring) begin
    count_q <= count_next;
    gate_enable_q <= count_next == last_count;
    phase_first_q <= count_next == 2'd0;
    phase_second_q <= count_next == 2'd1;
  end

  // A div_sync that does not fall on a mesh edge while the core runs
  always_ff @(posedge clk_ring) begin
    if (!reset_sync_n)
      sync_error_q <= 1'b0;
    else
      sync_error_q <= div_sync & ~core_reset_q & ~gate_enable_q;
  end

  // Clocks
  r2m_clock_gate u_mesh_gate (
    .clk(clk_ring),
    .enable(gate_enable_q),
    .test_enable(test_mode),
    .gated_clk(clk_mesh)
  );

  r2m_clock_mux u_apb_clock_mux (
    .clk0(pclk),
    .clk1(clk_ring),
    .select(test_mode),
    .clk_out(clk_apb)
  );

  // Mesh reset, retimed at a mesh edge
  always_ff @(posedge clk_mesh) begin
    mesh_reset_n_q <= ~core_reset_q;
  end

  assign rst_ring_n = ~core_reset_q;
  assign rst_mesh_n = mesh_reset_n_q;
  assign core_reset = core_reset_q;
  assign power_on = power_on_settled;
  assign ratio_loaded = ratio_loaded_q;
  assign sync_error = sync_error_q;
  assign phase_first = phase_first_q;
  assign phase_second = phase_second_q;
  assign phase_last = gate_enable_q;
  assign phase_last_next = count_next == last_count;

endmodule
