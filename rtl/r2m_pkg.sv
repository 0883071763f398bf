// Shared widths and field positions
package r2m_pkg;

  localparam int FLIT_W = 124;
  localparam int TAG_W = 12;
  localparam int SLOT_W = FLIT_W + TAG_W;
  localparam int WORD_W = 256;
  localparam int DEST_W = 6;
  localparam int CORES = 64;
  localparam int LANES = 8;
  localparam int CLASSES = 4;
  localparam int PORTS = 2;
  localparam int QUEUE_DEPTH = 64;
  localparam int TRANSIT_CREDITS = 32;

  // Slot tag fields
  localparam int TAG_VALID = 0;
  localparam int TAG_DEST_LO = 1;
  localparam int TAG_RESERVED = 7;
  localparam int TAG_STARVED = 8;
  localparam int TAG_USER_LO = 9;

  // Mesh word fields
  localparam int WORD_FLIT1_LO = 124;
  localparam int WORD_VALID0 = 248;
  localparam int WORD_VALID1 = 249;
  localparam int WORD_DEST_LO = 250;

  // Route table codes
  localparam logic [1:0] ROUTE_PORT0 = 2'd0;
  localparam logic [1:0] ROUTE_PORT1 = 2'd1;
  localparam logic [1:0] ROUTE_CW = 2'd2;
  localparam logic [1:0] ROUTE_CCW = 2'd3;

  // Ratio-buffer pointers: a wrap bit above a 3-bit index, compared directly across the aligned clocks
  function automatic logic [3:0] ratio_advance(input logic [3:0] pointer, input logic [3:0] depth);
    if (pointer[2:0] == 3'(depth - 4'd1)) begin
      ratio_advance = {~pointer[3], 3'd0};
    end else begin
      ratio_advance = {pointer[3], pointer[2:0] + 3'd1};
    end
  endfunction

  function automatic logic [3:0] ratio_occupancy(input logic [3:0] write_pointer, input logic [3:0] read_pointer,
                                                 input logic [3:0] depth);
    if (write_pointer[3] == read_pointer[3]) begin
      ratio_occupancy = {1'b0, write_pointer[2:0]} - {1'b0, read_pointer[2:0]};
    end else begin
      ratio_occupancy = {1'b0, write_pointer[2:0]} + depth - {1'b0, read_pointer[2:0]};
    end
  endfunction

endpackage
