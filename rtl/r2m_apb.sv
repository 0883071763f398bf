// APB3 slave. CTRL and STATUS sit in the APB clock domain and answer with no wait state once the APB logic
// has left reset, while the core registers sit on clk_ring behind a four-phase request and acknowledge
// crossing. The acknowledge synchronizer resets to 1, so after an APB reset we wait for the core to drop its
// acknowledge before a new request.
// CTRL.RATIO and the configuration registers are reset only at power-on, an overlap of presetn and the core
// reset, while ERROR clears at every core reset.
module r2m_apb
  import r2m_pkg::*;
(
  input  logic               clk_apb,
  input  logic               clk_ring,
  input  logic               presetn,
  input  logic               rst_ring_n,
  input  logic               power_on,

  // Bus
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  // Divider, clk_ring
  input  logic               core_reset,
  input  logic               ratio_loaded,
  input  logic               phase_last,
  output logic               ratio_select,

  // Core registers, clk_ring
  output logic [3:0]         inject_limit,
  output logic [7:0]         pack_wait,
  output logic [7:0]         reserve_period,
  input  logic               sync_error,
  input  logic               eject_route_error,
  input  logic               transit_route_error,
  input  logic [7:0]         transit_empty,
  output logic               route_write,
  output logic [DEST_W-1:0]  route_index,
  output logic [1:0]         route_value,
  input  logic [1:0]         route_read
);

  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] INJECT_LIMIT_WORD = 10'h004;
  localparam logic [9:0] PACK_WAIT_WORD = 10'h005;
  localparam logic [9:0] RESERVE_PERIOD_WORD = 10'h006;
  localparam logic [9:0] ERROR_WORD = 10'h007;
  localparam logic [9:0] TRANSIT_EMPTY_WORD = 10'h008;
  localparam logic [3:0] ROUTE_PAGE = 4'h4;

  logic        preset_sync_n;
  logic        core_reset_apb;
  logic        ratio_loaded_apb;
  logic        acknowledge_apb;
  logic        request_ring;

  logic        ratio_q;
  logic        busy_q;
  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [9:0]  address_q;
  logic        write_q;
  logic [7:0]  wdata_q;

  logic        acknowledge_q;
  logic [31:0] core_rdata_q;
  logic [3:0]  inject_limit_q;
  logic [7:0]  pack_wait_q;
  logic [7:0]  reserve_period_q;
  logic [2:0]  error_q;

  logic [9:0]  bus_word;
  logic        bus_ctrl;
  logic        bus_status;
  logic        bus_core;
  logic        start;
  logic [31:0] local_rdata;
  logic        perform;
  logic        core_route;
  logic [2:0]  error_clear;
  logic [31:0] core_rdata;
  logic [7:0]  transit_empty_q;
  logic        unused_bus_bits;

  // Synchronizers into the APB domain
  r2m_sync u_preset_sync (
    .clk(clk_apb),
    .rst_n(1'b1),
    .d(presetn),
    .q(preset_sync_n)
  );

  r2m_sync u_core_reset_sync (
    .clk(clk_apb),
    .rst_n(1'b1),
    .d(core_reset),
    .q(core_reset_apb)
  );

  r2m_sync u_ratio_loaded_sync (
    .clk(clk_apb),
    .rst_n(1'b1),
    .d(ratio_loaded),
    .q(ratio_loaded_apb)
  );

  r2m_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk_apb),
    .rst_n(preset_sync_n),
    .d(acknowledge_q),
    .q(acknowledge_apb)
  );

  // Bus decode
  assign unused_bus_bits = ^{apb_paddr[1:0], apb_pwdata[31:8]};
  assign bus_word = apb_paddr[11:2];
  assign bus_ctrl = bus_word == CTRL_WORD;
  assign bus_status = bus_word == STATUS_WORD;
  assign bus_core = (bus_word >= INJECT_LIMIT_WORD && bus_word <= TRANSIT_EMPTY_WORD) || bus_word[9:6] == ROUTE_PAGE;

  always_comb begin
    local_rdata = '0;
    if (!apb_pwrite && bus_ctrl)
      local_rdata[0] = ratio_q;
    if (!apb_pwrite && bus_status)
      local_rdata[1:0] = {core_reset_apb, ratio_loaded_apb};
  end

  // Transfers
  // A transfer starts on the first selected cycle with none in progress. In a legal APB3 sequence that is the
  // setup cycle, and a first transfer whose setup cycle fell inside the presetn synchronizer delay starts in
  // its access cycle instead and still completes.
  assign start = apb_psel & ~busy_q & ~pready_q;

  always_ff @(posedge clk_apb) begin
    if (!preset_sync_n) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      if (start) begin
        if (bus_core && !core_reset_apb) begin
          busy_q <= 1'b1;
          request_q <= ~acknowledge_apb;
        end else begin
          pready_q <= 1'b1;
          pslverr_q <= ~(bus_ctrl | bus_status);
          prdata_q <= local_rdata;
        end
      end else if (busy_q) begin
        if (core_reset_apb) begin
          busy_q <= 1'b0;
          request_q <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end else if (request_q && acknowledge_apb) begin
          busy_q <= 1'b0;
          request_q <= 1'b0;
          pready_q <= 1'b1;
          prdata_q <= write_q ? 32'd0 : core_rdata_q;
        end else if (!request_q && !acknowledge_apb) begin
          request_q <= 1'b1;
        end
      end
    end
  end

  // Core request fields, held while the request is up
  always_ff @(posedge clk_apb) begin
    if (start) begin
      address_q <= bus_word;
      write_q <= apb_pwrite;
      wdata_q <= apb_pwdata[7:0];
    end
  end

  // Ratio select
  always_ff @(posedge clk_apb) begin
    if (!preset_sync_n && core_reset_apb)
      ratio_q <= 1'b0;
    else if (apb_psel && apb_penable && pready_q && apb_pwrite && bus_ctrl)
      ratio_q <= apb_pwdata[0];
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign ratio_select = ratio_q;

  // Core side of the crossing
  r2m_sync u_request_sync (
    .clk(clk_ring),
    .rst_n(rst_ring_n),
    .d(request_q),
    .q(request_ring)
  );

  // Core accesses wait for the ring edge that is also a mesh edge, so the route table changes only there and
  // the allocators' lookups of it get a whole mesh cycle.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n)
      acknowledge_q <= 1'b0;
    else
      acknowledge_q <= request_ring & (acknowledge_q | phase_last);
  end

  assign perform = request_ring & ~acknowledge_q & phase_last;

  access_at_mesh_edge: assert property (
    @(posedge clk_ring) disable iff (!rst_ring_n) !perform || phase_last
  );
  assign core_route = address_q[9:6] == ROUTE_PAGE;

  always_comb begin
    core_rdata = '0;
    if (core_route)
      core_rdata[1:0] = route_read;
    else if (address_q == INJECT_LIMIT_WORD)
      core_rdata[3:0] = inject_limit_q;
    else if (address_q == PACK_WAIT_WORD)
      core_rdata[7:0] = pack_wait_q;
    else if (address_q == RESERVE_PERIOD_WORD)
      core_rdata[7:0] = reserve_period_q;
    else if (address_q == ERROR_WORD)
      core_rdata[2:0] = error_q;
    else if (address_q == TRANSIT_EMPTY_WORD)
      core_rdata[7:0] = transit_empty_q;
  end

  // TRANSIT_EMPTY is registered here at every ring edge before it joins the read mux. Read straight from the
  // transit queues under the lanes, the mux's select from address_q ran there and back, and the first placement
  // missed setup into core_rdata_q by 200.7 ps. The queues change only at mesh edges, so the copy taken one
  // ring edge before a mesh edge holds what the queues held at that edge.
  always_ff @(posedge clk_ring) begin
    transit_empty_q <= transit_empty;
  end

  always_ff @(posedge clk_ring) begin
    if (perform)
      core_rdata_q <= core_rdata;
  end

  // Core registers, reset only at power-on
  always_ff @(posedge clk_ring) begin
    if (power_on) begin
      inject_limit_q <= 4'd8;
      pack_wait_q <= 8'd16;
      reserve_period_q <= 8'd64;
    end else if (perform && write_q) begin
      if (address_q == INJECT_LIMIT_WORD)
        inject_limit_q <= wdata_q[3:0];
      if (address_q == PACK_WAIT_WORD)
        pack_wait_q <= wdata_q[7:0];
      if (address_q == RESERVE_PERIOD_WORD)
        reserve_period_q <= wdata_q[7:0];
    end
  end

  // ERROR: a new error wins over a clear in the same cycle
  assign error_clear = (perform && write_q && address_q == ERROR_WORD) ? wdata_q[2:0] : 3'd0;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n)
      error_q <= '0;
    else
      error_q <= (error_q & ~error_clear) | {transit_route_error, eject_route_error, sync_error};
  end

  // The route table copies take the write at the mesh edge that ends this request, each from its own copy
  // of the phase.
  assign route_write = request_ring & ~acknowledge_q & write_q & core_route;
  assign route_index = address_q[DEST_W-1:0];
  assign route_value = wdata_q[1:0];
  assign inject_limit = inject_limit_q;
  assign pack_wait = pack_wait_q;
  assign reserve_period = reserve_period_q;

endmodule
