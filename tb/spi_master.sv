// SPI mode 0 master in the place of the management microcontroller.
module spi_master (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  wire  miso   // pulled up in the testbench
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  localparam realtime HALF_BIT_PS  = 1.0e6 / 6.0;  // 3 MHz
  localparam realtime CS_SETUP_PS  = 200000.0;
  localparam realtime CS_GAP_PS    = 200000.0;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h0B;

  // From CS_N falling to the rising edge of a write's last data bit, where the write is issued
  localparam realtime WRITE_LEAD_PS = CS_SETUP_PS + 55.0 * 2.0 * HALF_BIT_PS;

  int   transfers = 0;
  logic hold_released = 1'b0;  // lets a transfer paused before one rising SCK edge go on

  initial begin
    sck  = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // One bit: MOSI was set on the previous falling edge, MISO is taken at the rising edge. A held
  // bit waits before its rising edge until hold_released is set.
  task automatic shift_bit(input logic out_bit, output logic in_bit, input logic hold = 1'b0);
    mosi = out_bit;
    #(HALF_BIT_PS);
    if (hold) wait (hold_released);
    in_bit = miso;
    sck = 1'b1;
    #(HALF_BIT_PS);
    sck = 1'b0;
  endtask

  task automatic check_low(input logic in_bit, input string phase, input int bit_index);
    if (bit_index == 8 && inject_now(inject_miso_low)) in_bit = 1'b1;
    if (in_bit !== 1'b0)
      tb_error(ERROR_REGISTER, $sformatf("MISO not low in the %s, bit %0d of transfer %0d",
                                         phase, bit_index, transfers));
  endtask

  // A write is 56 bits and a read 64. The status byte belongs to the access before this one.
  // An ignored transfer must leave MISO released throughout. A transfer with a hold index waits
  // before that bit's rising SCK edge until hold_released is set.
  task automatic transfer(input logic write, input logic [15:0] address,
                          input logic [31:0] write_data, output logic [31:0] read_data,
                          output logic [7:0] status, input logic ignored = 1'b0,
                          input int hold_index = -1);
    logic [63:0] out_bits;
    logic        in_bit;
    logic        released;
    int          length;

    length   = write ? 56 : 64;
    out_bits = write ? {COMMAND_WRITE, address, write_data, 8'h00}
                     : {COMMAND_READ, address, 8'hA5, 32'h00000000};
    status    = '0;
    read_data = '0;
    transfers++;

    released = miso;
    if (inject_now(inject_miso_released)) released = 1'b0;
    if (released !== 1'b1)
      tb_error(ERROR_REGISTER, $sformatf("MISO driven while CS_N is high before transfer %0d",
                                         transfers));

    // CS_N set-up, the first MOSI bit is placed with it
    mosi = out_bits[63];
    cs_n = 1'b0;
    #(CS_SETUP_PS - HALF_BIT_PS);

    for (int index = 0; index < length; index++) begin
      shift_bit(out_bits[63 - index], in_bit, index == hold_index);

      if (ignored) begin
        if (index == 0 && inject_now(inject_served)) in_bit = 1'b0;
        if (in_bit !== 1'b1)
          tb_error(ERROR_REGISTER, $sformatf("MISO driven in bit %0d of transfer %0d, which must be ignored",
                                             index, transfers));
      end else if (index < 8)
        status[7 - index] = in_bit;
      else if (!write && index >= 32)
        read_data[63 - index] = in_bit;
      else
        check_low(in_bit, index < 24 ? "address" : (write ? "write data" : "dummy byte"), index);
    end

    #(HALF_BIT_PS);
    cs_n = 1'b1;
    mosi = 1'b0;
    #(CS_GAP_PS);

    if (inject_now(inject_status_reserved)) status[2] = 1'b1;
    if (status[5:2] != 4'b0000)
      tb_error(ERROR_REGISTER, $sformatf("status byte %02h has reserved bits set", status));
  endtask

endmodule
