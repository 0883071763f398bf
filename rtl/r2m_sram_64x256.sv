// Single-port 64x256 SRAM
module r2m_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic macro_enable;

  // The SRAM is held off while scan_en is high. In scan shift every mesh edge is a ring edge, so an
  // ejection SRAM would sample write data at the edge that launches it, and the constraints then drop the
  // SRAMs' data pins in that mode.
  assign macro_enable = chip_enable & ~scan_en;

  off_in_scan_shift: assert property (
    @(posedge clk) !(scan_en && macro_enable)
  );

  fakeram7_64x256 u_macro (
    .clk(clk),
    .ce_in(macro_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
