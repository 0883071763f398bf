// APB3 master with protocol checks on the slave's outputs
module r2m_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import r2m_model_pkg::*;

  localparam int WAIT_LIMIT = 400;
  localparam real DRIVE_DELAY = 2.0;

  int accesses;
  int refused;
  int last_waits;
  bit last_abandoned;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    accesses = 0;
    refused = 0;
    last_waits = 0;
    last_abandoned = 0;
  end

  // Read data is zero whenever the transfer is not done, and on a refused transfer
  always @(posedge pclk) begin
    bit judged;
    judged = r2m_tb.outputs_defined && !r2m_tb.u_score.shift_masked;
    if (judged && !pready && prdata != 0)
      r2m_tb.u_score.fail($sformatf("apb_prdata %h while apb_pready was low", prdata));
    if (judged && pready && pslverr && prdata != 0)
      r2m_tb.u_score.fail($sformatf("apb_prdata %h on a refused transfer", prdata));
  end

  // One transfer, abandoned by an APB reset. A chained transfer starts its setup phase in the cycle right
  // after the previous one completed, so it must be called as soon as that one returns.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, input bit chained);
    int waits;
    if (!chained) begin
      @(posedge pclk);
      #(DRIVE_DELAY);
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'($urandom);
    @(posedge pclk);
    #(DRIVE_DELAY);
    penable = 1'b1;
    waits = 0;
    last_abandoned = 0;
    read_data = '0;
    error = 1'b0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        last_abandoned = 1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        r2m_tb.u_score.fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    #(DRIVE_DELAY);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'($urandom);
    pwdata = $urandom;
    last_waits = waits;
    accesses++;
    if (error)
      refused++;
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    transfer(write, address, data, read_data, error, 1'b0);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    access(1'b1, address, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    access(1'b0, address, '0, data, error);
  endtask

  // Core register accesses once STATUS.CORE_RESET has read 0
  task automatic write_core(input logic [11:0] address, input logic [31:0] data);
    bit error;
    write(address, data, error);
    if (error)
      r2m_tb.u_score.fail($sformatf("write to %h refused with the core running", address));
  endtask

  task automatic read_core(input logic [11:0] address, output logic [31:0] data);
    bit error;
    read(address, data, error);
    if (error)
      r2m_tb.u_score.fail($sformatf("read of %h refused with the core running", address));
  endtask

  // Two core register reads with no idle cycle between them
  task automatic expect_reads_chained(input logic [11:0] first, input logic [31:0] first_value,
                                      input logic [11:0] second, input logic [31:0] second_value);
    logic [31:0] data[2];
    bit error[2];
    transfer(1'b0, first, '0, data[0], error[0], 1'b0);
    transfer(1'b0, second, '0, data[1], error[1], 1'b1);
    if (error[0] || data[0] != first_value || error[1] || data[1] != second_value)
      r2m_tb.u_score.fail($sformatf("chained reads of %h and %h gave %h and %h (pslverr %b%b), expected %h and %h",
                                    first, second, data[0], data[1], error[0], error[1], first_value, second_value));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit expect_error,
                             input string what);
    logic [31:0] data;
    bit error;
    read(address, data, error);
    if (error != expect_error)
      r2m_tb.u_score.fail($sformatf("%s: read of %h gave pslverr %b, expected %b", what, address, error, expect_error));
    else if (!error && data != expected)
      r2m_tb.u_score.fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
  endtask

endmodule
