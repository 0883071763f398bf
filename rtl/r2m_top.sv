// Selkirk-R2M ring-to-mesh gateway
module r2m_top
  import r2m_pkg::*;
(
  // Ring, clk_ring
  input  logic [FLIT_W-1:0] ring0_in_flit,
  input  logic [TAG_W-1:0]  ring0_in_tag,
  output logic [FLIT_W-1:0] ring0_out_flit,
  output logic [TAG_W-1:0]  ring0_out_tag,
  input  logic [FLIT_W-1:0] ring1_in_flit,
  input  logic [TAG_W-1:0]  ring1_in_tag,
  output logic [FLIT_W-1:0] ring1_out_flit,
  output logic [TAG_W-1:0]  ring1_out_tag,
  input  logic [FLIT_W-1:0] ring2_in_flit,
  input  logic [TAG_W-1:0]  ring2_in_tag,
  output logic [FLIT_W-1:0] ring2_out_flit,
  output logic [TAG_W-1:0]  ring2_out_tag,
  input  logic [FLIT_W-1:0] ring3_in_flit,
  input  logic [TAG_W-1:0]  ring3_in_tag,
  output logic [FLIT_W-1:0] ring3_out_flit,
  output logic [TAG_W-1:0]  ring3_out_tag,
  input  logic [FLIT_W-1:0] ring4_in_flit,
  input  logic [TAG_W-1:0]  ring4_in_tag,
  output logic [FLIT_W-1:0] ring4_out_flit,
  output logic [TAG_W-1:0]  ring4_out_tag,
  input  logic [FLIT_W-1:0] ring5_in_flit,
  input  logic [TAG_W-1:0]  ring5_in_tag,
  output logic [FLIT_W-1:0] ring5_out_flit,
  output logic [TAG_W-1:0]  ring5_out_tag,
  input  logic [FLIT_W-1:0] ring6_in_flit,
  input  logic [TAG_W-1:0]  ring6_in_tag,
  output logic [FLIT_W-1:0] ring6_out_flit,
  output logic [TAG_W-1:0]  ring6_out_tag,
  input  logic [FLIT_W-1:0] ring7_in_flit,
  input  logic [TAG_W-1:0]  ring7_in_tag,
  output logic [FLIT_W-1:0] ring7_out_flit,
  output logic [TAG_W-1:0]  ring7_out_tag,

  // Clock, reset and test
  input  logic              clk_ring,
  input  logic              div_sync,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [19:0]       scan_in,
  output logic [19:0]       scan_out,

  // Mesh ports, clk_mesh
  output logic              mesh0_tx_valid,
  output logic [1:0]        mesh0_tx_vc,
  output logic [WORD_W-1:0] mesh0_tx_word,
  input  logic [3:0]        mesh0_tx_credit,
  input  logic              mesh0_rx_valid,
  input  logic [1:0]        mesh0_rx_vc,
  input  logic [WORD_W-1:0] mesh0_rx_word,
  output logic [3:0]        mesh0_rx_credit,
  output logic              mesh0_link_rst,

  output logic              mesh1_tx_valid,
  output logic [1:0]        mesh1_tx_vc,
  output logic [WORD_W-1:0] mesh1_tx_word,
  input  logic [3:0]        mesh1_tx_credit,
  input  logic              mesh1_rx_valid,
  input  logic [1:0]        mesh1_rx_vc,
  input  logic [WORD_W-1:0] mesh1_rx_word,
  output logic [3:0]        mesh1_rx_credit,
  output logic              mesh1_link_rst,

  // APB, pclk
  input  logic              pclk,
  input  logic              presetn,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr
);

  logic                               clk_mesh;
  logic                               clk_apb;
  logic                               rst_ring_n;
  logic                               rst_mesh_n;
  logic                               core_reset;
  logic                               power_on;
  logic                               ratio_select;
  logic                               ratio_loaded;
  logic                               sync_error;
  logic                               phase_first;
  logic                               phase_second;
  logic                               phase_last;
  logic                               phase_last_next;

  logic [3:0]                         inject_limit;
  logic [7:0]                         pack_wait;
  logic [7:0]                         reserve_period;
  logic                               route_write;
  logic [DEST_W-1:0]                  route_index;
  logic [1:0]                         route_value;
  logic [1:0]                         route_read;
  logic [CLASSES-1:0][2*CORES-1:0]    route;
  logic [CLASSES-1:0][CORES-1:0]      eject_mask;
  logic [LANES-1:0][DEST_W-1:0]       eject_load_dest;
  logic [LANES-1:0][DEST_W-1:0]       eject_head_dest;
  logic [LANES-1:0][1:0]              eject_load_route;
  logic [LANES-1:0][1:0]              eject_head_route;
  logic [CLASSES-1:0][PORTS-1:0][1:0] transit_code;

  logic [LANES-1:0][FLIT_W-1:0]       ring_in_flit;
  logic [LANES-1:0][TAG_W-1:0]        ring_in_tag;
  logic [LANES-1:0][FLIT_W-1:0]       ring_out_flit;
  logic [LANES-1:0][TAG_W-1:0]        ring_out_tag;
  logic [LANES-1:0]                   lane_rst_ring_n;
  logic [LANES-1:0][CORES-1:0]        lane_eject_mask;
  logic [LANES-1:0][3:0]              lane_inject_limit;
  logic [LANES-1:0][7:0]              lane_pack_wait;
  logic [LANES-1:0][7:0]              lane_reserve_period;
  logic [LANES-1:0][1:0]              lane_scan_in;
  logic [LANES-1:0][1:0]              lane_scan_out;
  logic [LANES-1:0]                   eject_valid;
  logic [LANES-1:0][WORD_W-1:0]       eject_word;
  logic [LANES-1:0]                   eject_credit;
  logic [LANES-1:0]                   inject_valid;
  logic [LANES-1:0][WORD_W-1:0]       inject_word;
  logic [LANES-1:0]                   inject_ready;

  logic [LANES-1:0][1:0]              eject_head_valid;
  logic [LANES-1:0][1:0]              eject_head_next;
  logic [LANES-1:0][WORD_W-1:0]       eject_head_word;
  logic [LANES-1:0]                   eject_taken;
  logic [LANES-1:0]                   eject_route_error;

  logic [CLASSES-1:0][PORTS-1:0]      transit_write;
  logic [CLASSES-1:0][WORD_W-1:0]     transit_word;
  logic [CLASSES-1:0][1:0]            transit_ready;
  logic [CLASSES-1:0][1:0]            transit_head_valid;
  logic [CLASSES-1:0][1:0][WORD_W-1:0] transit_head_word;
  logic [CLASSES-1:0][PORTS-1:0][1:0] transit_credit;
  logic [CLASSES-1:0][1:0]            transit_empty;
  logic [CLASSES-1:0]                 transit_route_error;

  logic [PORTS-1:0][LANES-1:0]        request;
  logic [PORTS-1:0][LANES-1:0]        grant;
  logic [PORTS-1:0]                   claim_valid;
  logic [PORTS-1:0][1:0]              claim_vc;
  logic [PORTS-1:0]                   grant_valid;
  logic [PORTS-1:0][1:0]              grant_vc;
  logic [PORTS-1:0][CLASSES-1:0]      credit_available;
  logic [PORTS-1:0][WORD_W-1:0]       send_word;
  logic [PORTS-1:0][CLASSES-1:0]      receive_valid;
  logic [PORTS-1:0][WORD_W-1:0]       receive_word;
  logic [PORTS-1:0][DEST_W-1:0]       receive_dest;
  logic [PORTS-1:0][CLASSES-1:0][1:0] credit_return;

  logic [3:0]                         unused_scan_in;

  // Ring ports
  assign ring_in_flit[0] = ring0_in_flit;
  assign ring_in_tag[0] = ring0_in_tag;
  assign ring0_out_flit = ring_out_flit[0];
  assign ring0_out_tag = ring_out_tag[0];
  assign ring_in_flit[1] = ring1_in_flit;
  assign ring_in_tag[1] = ring1_in_tag;
  assign ring1_out_flit = ring_out_flit[1];
  assign ring1_out_tag = ring_out_tag[1];
  assign ring_in_flit[2] = ring2_in_flit;
  assign ring_in_tag[2] = ring2_in_tag;
  assign ring2_out_flit = ring_out_flit[2];
  assign ring2_out_tag = ring_out_tag[2];
  assign ring_in_flit[3] = ring3_in_flit;
  assign ring_in_tag[3] = ring3_in_tag;
  assign ring3_out_flit = ring_out_flit[3];
  assign ring3_out_tag = ring_out_tag[3];
  assign ring_in_flit[4] = ring4_in_flit;
  assign ring_in_tag[4] = ring4_in_tag;
  assign ring4_out_flit = ring_out_flit[4];
  assign ring4_out_tag = ring_out_tag[4];
  assign ring_in_flit[5] = ring5_in_flit;
  assign ring_in_tag[5] = ring5_in_tag;
  assign ring5_out_flit = ring_out_flit[5];
  assign ring5_out_tag = ring_out_tag[5];
  assign ring_in_flit[6] = ring6_in_flit;
  assign ring_in_tag[6] = ring6_in_tag;
  assign ring6_out_flit = ring_out_flit[6];
  assign ring6_out_tag = ring_out_tag[6];
  assign ring_in_flit[7] = ring7_in_flit;
  assign ring_in_tag[7] = ring7_in_tag;
  assign ring7_out_flit = ring_out_flit[7];
  assign ring7_out_tag = ring_out_tag[7];

  // Clock root
  r2m_clock_div u_clock_div (
    .clk_ring(clk_ring),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .div_sync(div_sync),
    .test_mode(test_mode),
    .ratio_select(ratio_select),
    .clk_mesh(clk_mesh),
    .clk_apb(clk_apb),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .core_reset(core_reset),
    .power_on(power_on),
    .ratio_loaded(ratio_loaded),
    .sync_error(sync_error),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next)
  );

  // Registers
  r2m_apb u_apb (
    .clk_apb(clk_apb),
    .clk_ring(clk_ring),
    .presetn(presetn),
    .rst_ring_n(rst_ring_n),
    .power_on(power_on),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_reset(core_reset),
    .ratio_loaded(ratio_loaded),
    .phase_last(phase_last),
    .ratio_select(ratio_select),
    .inject_limit(inject_limit),
    .pack_wait(pack_wait),
    .reserve_period(reserve_period),
    .sync_error(sync_error),
    .eject_route_error(|eject_route_error),
    .transit_route_error(|transit_route_error),
    .transit_empty(transit_empty),
    .route_write(route_write),
    .route_index(route_index),
    .route_value(route_value),
    .route_read(route_read)
  );

  // Route tables
  // Each class pair keeps a copy of the table beside its transit queue, because one table's 128-bit output
  // would cross the whole die. The copy looks up the entries for its pair's three queues, since the table
  // itself across an SRAM to every queue took 130 to 200 wires over each SRAM of the row (twelfth top run).
  // Every copy takes every write, and APB reads copy 0.
  for (genvar vc = 0; vc < CLASSES; vc++) begin : route_copy
    r2m_route_table u_route_table (
      .clk_ring(clk_ring),
      .power_on(power_on),
      .phase_last(phase_last),
      .phase_last_next(phase_last_next),
      .write_enable(route_write),
      .write_index(route_index),
      .write_value(route_value),
      .query_dest({receive_dest[1], receive_dest[0],
                   eject_head_dest[2*vc+1], eject_load_dest[2*vc+1],
                   eject_head_dest[2*vc], eject_load_dest[2*vc]}),
      .query_route({transit_code[vc][1], transit_code[vc][0],
                    eject_head_route[2*vc+1], eject_load_route[2*vc+1],
                    eject_head_route[2*vc], eject_load_route[2*vc]}),
      .route(route[vc]),
      .eject_mask(eject_mask[vc])
    );
  end

  assign route_read = route[0][2*route_index +: 2];

  // The copies reset together at power-on and take the same writes, so they never differ. A scan shift
  // loads them with unrelated values, so the check waits for the next power-on. The flag is read by the
  // assertion alone, so synthesis removes it.
  bit route_reset_seen = 1'b0;

  always @(posedge clk_ring)
    if (test_mode)
      route_reset_seen <= 1'b0;
    else if (power_on)
      route_reset_seen <= 1'b1;

  for (genvar vc = 1; vc < CLASSES; vc++) begin : route_copy_check
    route_copies_equal: assert property (
      @(posedge clk_ring) disable iff (test_mode || !route_reset_seen) route[vc] == route[0]
    );
  end

  // Lane configuration and ring reset
  // Each lane takes its configuration and ring-domain reset from flops beside it, one ring cycle after the
  // registers and the divider, because the wires from the west end and the clock root to the far lanes do
  // not fit in one ring cycle with the lanes' input budgets. rst_mesh_n has a whole mesh cycle and goes
  // straight to the lanes.
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_feed
    r2m_lane_retime u_retime (
      .clk_ring(clk_ring),
      .rst_ring_n(rst_ring_n),
      .eject_mask(eject_mask[lane / 2]),
      .inject_limit(inject_limit),
      .pack_wait(pack_wait),
      .reserve_period(reserve_period),
      .lane_rst_ring_n(lane_rst_ring_n[lane]),
      .lane_eject_mask(lane_eject_mask[lane]),
      .lane_inject_limit(lane_inject_limit[lane]),
      .lane_pack_wait(lane_pack_wait[lane]),
      .lane_reserve_period(lane_reserve_period[lane])
    );
  end

  // Lanes
  r2m_lane u_lane0 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(lane_rst_ring_n[0]),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[0]),
    .scan_out(lane_scan_out[0]),
    .ring_in_flit(ring_in_flit[0]),
    .ring_in_tag(ring_in_tag[0]),
    .ring_out_flit(ring_out_flit[0]),
    .ring_out_tag(ring_out_tag[0]),
    .cfg_eject_mask(lane_eject_mask[0]),
    .cfg_inject_limit(lane_inject_limit[0]),
    .cfg_pack_wait(lane_pack_wait[0]),
    .cfg_reserve_period(lane_reserve_period[0]),
    .eject_valid(eject_valid[0]),
    .eject_word(eject_word[0]),
    .eject_credit(eject_credit[0]),
    .inject_valid(inject_valid[0]),
    .inject_word(inject_word[0]),
    .inject_ready(inject_ready[0])
  );

  r2m_lane u_lane1 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(lane_rst_ring_n[1]),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[1]),
    .scan_out(lane_scan_out[1]),
    .ring_in_flit(ring_in_flit[1]),
    .ring_in_tag(ring_in_tag[1]),
    .ring_out_flit(ring_out_flit[1]),
    .ring_out_tag(ring_out_tag[1]),
    .cfg_eject_mask(lane_eject_mask[1]),
    .cfg_inject_limit(lane_inject_limit[1]),
    .cfg_pack_wait(lane_pack_wait[1]),
    .cfg_reserve_period(lane_reserve_period[1]),
    .eject_valid(eject_valid[1]),
    .eject_word(eject_word[1]),
    .eject_credit(eject_credit[1]),
    .inject_valid(inject_valid[1]),
    .inject_word(inject_word[1]),
    .inject_ready(inject_ready[1])
  );

  r2m_lane u_lane2 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(lane_rst_ring_n[2]),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[2]),
    .scan_out(lane_scan_out[2]),
    .ring_in_flit(ring_in_flit[2]),
    .ring_in_tag(ring_in_tag[2]),
    .ring_out_flit(ring_out_flit[2]),
    .ring_out_tag(ring_out_tag[2]),
    .cfg_eject_mask(lane_eject_mask[2]),
    .cfg_inject_limit(lane_inject_limit[2]),
    .cfg_pack_wait(lane_pack_wait[2]),
    .cfg_reserve_period(lane_reserve_period[2]),
    .eject_valid(eject_valid[2]),
    .eject_word(eject_word[2]),
    .eject_credit(eject_credit[2]),
    .inject_valid(inject_valid[2]),
    .inject_word(inject_word[2]),
    .inject_ready(inject_ready[2])
  );

  r2m_lane u_lane3 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(lane_rst_ring_n[3]),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[3]),
    .scan_out(lane_scan_out[3]),
    .ring_in_flit(ring_in_flit[3]),
    .ring_in_tag(ring_in_tag[3]),
    .ring_out_flit(ring_out_flit[3]),
    .ring_out_tag(ring_out_tag[3]),
    .cfg_eject_mask(lane_eject_mask[3]),
    .cfg_inject_limit(lane_inject_limit[3]),
    .cfg_pack_wait(lane_pack_wait[3]),
    .cfg_reserve_period(lane_reserve_period[3]),
    .eject_valid(eject_valid[3]),
    .eject_word(eject_word[3]),
    .eject_credit(eject_credit[3]),
    .inject_valid(inject_valid[3]),
    .inject_word(inject_word[3]),
    .inject_ready(inject_ready[3])
  );

  r2m_lane u_lane4 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(lane_rst_ring_n[4]),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[4]),
    .scan_out(lane_scan_out[4]),
    .ring_in_flit(ring_in_flit[4]),
    .ring_in_tag(ring_in_tag[4]),
    .ring_out_flit(ring_out_flit[4]),
    .ring_out_tag(ring_out_tag[4]),
    .cfg_eject_mask(lane_eject_mask[4]),
    .cfg_inject_limit(lane_inject_limit[4]),
    .cfg_pack_wait(lane_pack_wait[4]),
    .cfg_reserve_period(lane_reserve_period[4]),
    .eject_valid(eject_valid[4]),
    .eject_word(eject_word[4]),
    .eject_credit(eject_credit[4]),
    .inject_valid(inject_valid[4]),
    .inject_word(inject_word[4]),
    .inject_ready(inject_ready[4])
  );

  r2m_lane u_lane5 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(lane_rst_ring_n[5]),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[5]),
    .scan_out(lane_scan_out[5]),
    .ring_in_flit(ring_in_flit[5]),
    .ring_in_tag(ring_in_tag[5]),
    .ring_out_flit(ring_out_flit[5]),
    .ring_out_tag(ring_out_tag[5]),
    .cfg_eject_mask(lane_eject_mask[5]),
    .cfg_inject_limit(lane_inject_limit[5]),
    .cfg_pack_wait(lane_pack_wait[5]),
    .cfg_reserve_period(lane_reserve_period[5]),
    .eject_valid(eject_valid[5]),
    .eject_word(eject_word[5]),
    .eject_credit(eject_credit[5]),
    .inject_valid(inject_valid[5]),
    .inject_word(inject_word[5]),
    .inject_ready(inject_ready[5])
  );

  r2m_lane u_lane6 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(lane_rst_ring_n[6]),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[6]),
    .scan_out(lane_scan_out[6]),
    .ring_in_flit(ring_in_flit[6]),
    .ring_in_tag(ring_in_tag[6]),
    .ring_out_flit(ring_out_flit[6]),
    .ring_out_tag(ring_out_tag[6]),
    .cfg_eject_mask(lane_eject_mask[6]),
    .cfg_inject_limit(lane_inject_limit[6]),
    .cfg_pack_wait(lane_pack_wait[6]),
    .cfg_reserve_period(lane_reserve_period[6]),
    .eject_valid(eject_valid[6]),
    .eject_word(eject_word[6]),
    .eject_credit(eject_credit[6]),
    .inject_valid(inject_valid[6]),
    .inject_word(inject_word[6]),
    .inject_ready(inject_ready[6])
  );

  r2m_lane u_lane7 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(lane_rst_ring_n[7]),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .scan_in(lane_scan_in[7]),
    .scan_out(lane_scan_out[7]),
    .ring_in_flit(ring_in_flit[7]),
    .ring_in_tag(ring_in_tag[7]),
    .ring_out_flit(ring_out_flit[7]),
    .ring_out_tag(ring_out_tag[7]),
    .cfg_eject_mask(lane_eject_mask[7]),
    .cfg_inject_limit(lane_inject_limit[7]),
    .cfg_pack_wait(lane_pack_wait[7]),
    .cfg_reserve_period(lane_reserve_period[7]),
    .eject_valid(eject_valid[7]),
    .eject_word(eject_word[7]),
    .eject_credit(eject_credit[7]),
    .inject_valid(inject_valid[7]),
    .inject_word(inject_word[7]),
    .inject_ready(inject_ready[7])
  );

  // Scan ports
  // Lane k's chains are 2k (clk_ring) and 2k+1 (clk_mesh). Each gets a head flop beside its scan_in port and a
  // tail flop beside its scan_out port, on the clock of the chain's own flops, so the wire to a far lane runs
  // flop to flop within one cycle in every mode. A clk_ring flop on a clk_mesh chain would need a lockup
  // latch, which leaves the long wire half a ring cycle.
  // Chains 16 to 19 belong to the top's own flops and are stitched after synthesis.
  logic [2*LANES-1:0] scan_head_q;
  logic [2*LANES-1:0] scan_tail_q;

  for (genvar chain = 0; chain < 2 * LANES; chain += 2) begin : ring_chain_ends
    always_ff @(posedge clk_ring) begin
      scan_head_q[chain] <= scan_in[chain];
      scan_tail_q[chain] <= lane_scan_out[chain / 2][0];
    end
  end

  for (genvar chain = 1; chain < 2 * LANES; chain += 2) begin : mesh_chain_ends
    always_ff @(posedge clk_mesh) begin
      scan_head_q[chain] <= scan_in[chain];
      scan_tail_q[chain] <= lane_scan_out[chain / 2][1];
    end
  end

  assign lane_scan_in = scan_head_q;
  assign scan_out = {4'd0, scan_tail_q};
  assign unused_scan_in = scan_in[19:16];

  // Ejection queues
  r2m_queue u_eq0 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .write_first(eject_valid[0]),
    .write_word(eject_word[0]),
    .load_dest(eject_load_dest[0]),
    .head_dest(eject_head_dest[0]),
    .load_route(eject_load_route[0]),
    .head_route(eject_head_route[0]),
    .head_taken(eject_taken[0]),
    .head_valid(eject_head_valid[0]),
    .head_valid_next(eject_head_next[0]),
    .head_word(eject_head_word[0]),
    .credit_toggle(eject_credit[0]),
    .route_error(eject_route_error[0])
  );

  r2m_queue u_eq1 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .write_first(eject_valid[1]),
    .write_word(eject_word[1]),
    .load_dest(eject_load_dest[1]),
    .head_dest(eject_head_dest[1]),
    .load_route(eject_load_route[1]),
    .head_route(eject_head_route[1]),
    .head_taken(eject_taken[1]),
    .head_valid(eject_head_valid[1]),
    .head_valid_next(eject_head_next[1]),
    .head_word(eject_head_word[1]),
    .credit_toggle(eject_credit[1]),
    .route_error(eject_route_error[1])
  );

  r2m_queue u_eq2 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .write_first(eject_valid[2]),
    .write_word(eject_word[2]),
    .load_dest(eject_load_dest[2]),
    .head_dest(eject_head_dest[2]),
    .load_route(eject_load_route[2]),
    .head_route(eject_head_route[2]),
    .head_taken(eject_taken[2]),
    .head_valid(eject_head_valid[2]),
    .head_valid_next(eject_head_next[2]),
    .head_word(eject_head_word[2]),
    .credit_toggle(eject_credit[2]),
    .route_error(eject_route_error[2])
  );

  r2m_queue u_eq3 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .write_first(eject_valid[3]),
    .write_word(eject_word[3]),
    .load_dest(eject_load_dest[3]),
    .head_dest(eject_head_dest[3]),
    .load_route(eject_load_route[3]),
    .head_route(eject_head_route[3]),
    .head_taken(eject_taken[3]),
    .head_valid(eject_head_valid[3]),
    .head_valid_next(eject_head_next[3]),
    .head_word(eject_head_word[3]),
    .credit_toggle(eject_credit[3]),
    .route_error(eject_route_error[3])
  );

  r2m_queue u_eq4 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .write_first(eject_valid[4]),
    .write_word(eject_word[4]),
    .load_dest(eject_load_dest[4]),
    .head_dest(eject_head_dest[4]),
    .load_route(eject_load_route[4]),
    .head_route(eject_head_route[4]),
    .head_taken(eject_taken[4]),
    .head_valid(eject_head_valid[4]),
    .head_valid_next(eject_head_next[4]),
    .head_word(eject_head_word[4]),
    .credit_toggle(eject_credit[4]),
    .route_error(eject_route_error[4])
  );

  r2m_queue u_eq5 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .write_first(eject_valid[5]),
    .write_word(eject_word[5]),
    .load_dest(eject_load_dest[5]),
    .head_dest(eject_head_dest[5]),
    .load_route(eject_load_route[5]),
    .head_route(eject_head_route[5]),
    .head_taken(eject_taken[5]),
    .head_valid(eject_head_valid[5]),
    .head_valid_next(eject_head_next[5]),
    .head_word(eject_head_word[5]),
    .credit_toggle(eject_credit[5]),
    .route_error(eject_route_error[5])
  );

  r2m_queue u_eq6 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .write_first(eject_valid[6]),
    .write_word(eject_word[6]),
    .load_dest(eject_load_dest[6]),
    .head_dest(eject_head_dest[6]),
    .load_route(eject_load_route[6]),
    .head_route(eject_head_route[6]),
    .head_taken(eject_taken[6]),
    .head_valid(eject_head_valid[6]),
    .head_valid_next(eject_head_next[6]),
    .head_word(eject_head_word[6]),
    .credit_toggle(eject_credit[6]),
    .route_error(eject_route_error[6])
  );

  r2m_queue u_eq7 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .write_first(eject_valid[7]),
    .write_word(eject_word[7]),
    .load_dest(eject_load_dest[7]),
    .head_dest(eject_head_dest[7]),
    .load_route(eject_load_route[7]),
    .head_route(eject_head_route[7]),
    .head_taken(eject_taken[7]),
    .head_valid(eject_head_valid[7]),
    .head_valid_next(eject_head_next[7]),
    .head_word(eject_head_word[7]),
    .credit_toggle(eject_credit[7]),
    .route_error(eject_route_error[7])
  );

  // The allocators decide from the heads of the next mesh cycle, so a grant must find its head in place.
  // rst_mesh_n comes from a flop with no reset and may power up high, and the grant and head flops power up
  // unrelated, so the check also waits for a mesh edge inside a core reset, as the queues' check does. A
  // scan shift loads them with unrelated values too, so test_mode clears the flag. The flag is read by the
  // assertion alone, so synthesis removes it.
  bit mesh_reset_seen = 1'b0;

  always @(posedge clk_mesh)
    if (test_mode)
      mesh_reset_seen <= 1'b0;
    else if (!rst_mesh_n && !rst_ring_n)
      mesh_reset_seen <= 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : eject_heads
    assign request[0][lane] = eject_head_next[lane][0];
    assign request[1][lane] = eject_head_next[lane][1];
    assign eject_taken[lane] = grant[0][lane] | grant[1][lane];

    for (genvar port = 0; port < PORTS; port++) begin : head_check
      grant_finds_head: assert property (
        @(posedge clk_mesh) disable iff (test_mode || !rst_mesh_n || !mesh_reset_seen) !grant[port][lane] || eject_head_valid[lane][port]
      );
    end
  end

  // Transit queues
  // Each queue takes the lanes of both ports' words as they are written, from its class's route copy.
  for (genvar port = 0; port < PORTS; port++) begin : receive_dests
    assign receive_dest[port] = receive_word[port][WORD_DEST_LO +: DEST_W];
  end

  for (genvar vc = 0; vc < CLASSES; vc++) begin : transit_writes
    assign transit_write[vc] = {receive_valid[1][vc], receive_valid[0][vc]};
    assign transit_ready[vc] = {inject_ready[2*vc+1], inject_ready[2*vc]};
  end

  r2m_transit_queue u_tq0 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .ratio_four(ratio_loaded),
    .write_valid(transit_write[0]),
    .write_word(transit_word[0]),
    .write_code(transit_code[0]),
    .lane_ready(transit_ready[0]),
    .head_valid(transit_head_valid[0]),
    .head_word(transit_head_word[0]),
    .credit_return(transit_credit[0]),
    .lane_empty(transit_empty[0]),
    .route_error(transit_route_error[0])
  );

  r2m_transit_queue u_tq1 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .ratio_four(ratio_loaded),
    .write_valid(transit_write[1]),
    .write_word(transit_word[1]),
    .write_code(transit_code[1]),
    .lane_ready(transit_ready[1]),
    .head_valid(transit_head_valid[1]),
    .head_word(transit_head_word[1]),
    .credit_return(transit_credit[1]),
    .lane_empty(transit_empty[1]),
    .route_error(transit_route_error[1])
  );

  r2m_transit_queue u_tq2 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .ratio_four(ratio_loaded),
    .write_valid(transit_write[2]),
    .write_word(transit_word[2]),
    .write_code(transit_code[2]),
    .lane_ready(transit_ready[2]),
    .head_valid(transit_head_valid[2]),
    .head_word(transit_head_word[2]),
    .credit_return(transit_credit[2]),
    .lane_empty(transit_empty[2]),
    .route_error(transit_route_error[2])
  );

  r2m_transit_queue u_tq3 (
    .clk_ring(clk_ring),
    .clk_mesh(clk_mesh),
    .rst_ring_n(rst_ring_n),
    .rst_mesh_n(rst_mesh_n),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_second(phase_second),
    .phase_last(phase_last),
    .phase_last_next(phase_last_next),
    .ratio_four(ratio_loaded),
    .write_valid(transit_write[3]),
    .write_word(transit_word[3]),
    .write_code(transit_code[3]),
    .lane_ready(transit_ready[3]),
    .head_valid(transit_head_valid[3]),
    .head_word(transit_head_word[3]),
    .credit_return(transit_credit[3]),
    .lane_empty(transit_empty[3]),
    .route_error(transit_route_error[3])
  );

  // Transit heads to lanes, credits back to the source port
  for (genvar vc = 0; vc < CLASSES; vc++) begin : transit_heads
    assign inject_valid[2*vc] = transit_head_valid[vc][0];
    assign inject_valid[2*vc+1] = transit_head_valid[vc][1];
    assign inject_word[2*vc] = transit_head_word[vc][0];
    assign inject_word[2*vc+1] = transit_head_word[vc][1];

    for (genvar port = 0; port < PORTS; port++) begin : owed
      assign credit_return[port][vc] = transit_credit[vc][port];
    end
  end

  // Allocators and crossbar
  r2m_alloc u_alloc0 (
    .clk_mesh(clk_mesh),
    .rst_mesh_n(rst_mesh_n),
    .request(request[0]),
    .credit_available(credit_available[0]),
    .claim_valid(claim_valid[0]),
    .claim_vc(claim_vc[0]),
    .grant(grant[0]),
    .grant_valid(grant_valid[0]),
    .grant_vc(grant_vc[0])
  );

  r2m_alloc u_alloc1 (
    .clk_mesh(clk_mesh),
    .rst_mesh_n(rst_mesh_n),
    .request(request[1]),
    .credit_available(credit_available[1]),
    .claim_valid(claim_valid[1]),
    .claim_vc(claim_vc[1]),
    .grant(grant[1]),
    .grant_valid(grant_valid[1]),
    .grant_vc(grant_vc[1])
  );

  r2m_xbar u_xbar (
    .clk_ring(clk_ring),
    .scan_en(scan_en),
    .phase_first(phase_first),
    .phase_last(phase_last),
    .head_word(eject_head_word),
    .grant(grant),
    .send_word(send_word),
    .port0_valid(receive_valid[0]),
    .receive_word(receive_word),
    .transit_word(transit_word)
  );

  // Mesh ports
  r2m_mesh_port u_port0 (
    .clk_mesh(clk_mesh),
    .rst_mesh_n(rst_mesh_n),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .tx_valid(mesh0_tx_valid),
    .tx_vc(mesh0_tx_vc),
    .tx_word(mesh0_tx_word),
    .tx_credit(mesh0_tx_credit),
    .rx_valid(mesh0_rx_valid),
    .rx_vc(mesh0_rx_vc),
    .rx_word(mesh0_rx_word),
    .rx_credit(mesh0_rx_credit),
    .link_rst(mesh0_link_rst),
    .claim_valid(claim_valid[0]),
    .claim_vc(claim_vc[0]),
    .send_valid(grant_valid[0]),
    .send_vc(grant_vc[0]),
    .send_word(send_word[0]),
    .credit_available(credit_available[0]),
    .receive_valid(receive_valid[0]),
    .receive_word(receive_word[0]),
    .credit_return(credit_return[0])
  );

  r2m_mesh_port u_port1 (
    .clk_mesh(clk_mesh),
    .rst_mesh_n(rst_mesh_n),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .tx_valid(mesh1_tx_valid),
    .tx_vc(mesh1_tx_vc),
    .tx_word(mesh1_tx_word),
    .tx_credit(mesh1_tx_credit),
    .rx_valid(mesh1_rx_valid),
    .rx_vc(mesh1_rx_vc),
    .rx_word(mesh1_rx_word),
    .rx_credit(mesh1_rx_credit),
    .link_rst(mesh1_link_rst),
    .claim_valid(claim_valid[1]),
    .claim_vc(claim_vc[1]),
    .send_valid(grant_valid[1]),
    .send_vc(grant_vc[1]),
    .send_word(send_word[1]),
    .credit_available(credit_available[1]),
    .receive_valid(receive_valid[1]),
    .receive_word(receive_word[1]),
    .credit_return(credit_return[1])
  );

endmodule
