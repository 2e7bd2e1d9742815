// Clause 22 register model of the twelve PHYs on the shared MDIO bus.
module mdio_phy #(
  parameter int      PHYS          = 12,        // addresses 0 to PHYS-1
  parameter realtime READ_DELAY_PS = 320000.0   // PHY output delay and board, the late end
) (
  input  logic phy_reset_n,
  input  logic mdc,
  inout  wire  mdio         // pulled up in the testbench
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  // The model works on blocking assignments at MDC edges.
  /* verilator lint_off BLKSEQ */
  /* verilator lint_off PROCASSINIT */

  localparam realtime SETUP_PS        = 10000.0;
  localparam realtime HOLD_PS         = 10000.0;
  localparam realtime MDC_HALF_MIN_PS = 160000.0;

  localparam logic [15:0] CONTROL_RESET     = 16'h1140;
  localparam logic [15:0] STATUS_VALUE      = 16'h7969;
  localparam logic [15:0] ADVERTISE_RESET   = 16'h01E1;
  localparam logic [15:0] GIGABIT_RESET     = 16'h0300;
  localparam logic [15:0] PCS_CONTROL_RESET = 16'h2440;  // clock stop enable set

  // REGISTERS
  logic [15:0] registers   [PHYS][32];
  logic [15:0] last_write  [PHYS][32];
  int          write_count [PHYS][32];
  logic [15:0] mmd_address [PHYS];
  logic [15:0] pcs_control [PHYS];
  int          transactions = 0;

  function automatic void reset_phys();
    for (int phy = 0; phy < PHYS; phy++) begin
      for (int index = 0; index < 32; index++) begin
        registers[phy][index]   = '0;
        last_write[phy][index]  = '0;
        write_count[phy][index] = 0;
      end
      registers[phy][0] = CONTROL_RESET;
      registers[phy][1] = STATUS_VALUE;
      registers[phy][2] = 16'h0000;
      registers[phy][3] = 16'h5A00 | 16'(phy);
      registers[phy][4] = ADVERTISE_RESET;
      registers[phy][9] = GIGABIT_RESET;
      mmd_address[phy]  = '0;
      pcs_control[phy]  = PCS_CONTROL_RESET;
    end
  endfunction

  // MMD access through registers 13 and 14, only device 3 register 0 is held
  function automatic logic [15:0] read_register(int phy, int index);
    logic [15:0] control;
    control = registers[phy][13];
    if (index != 14) return registers[phy][index];
    if (control[15:14] == 2'b00) return mmd_address[phy];
    return (control[4:0] == 5'd3 && mmd_address[phy] == 16'd0) ? pcs_control[phy] : 16'h0000;
  endfunction

  function automatic void write_register(int phy, int index, logic [15:0] value);
    logic [15:0] control;
    last_write[phy][index] = value;
    write_count[phy][index]++;
    control = registers[phy][13];
    case (index)
      0:  registers[phy][0] = value & ~16'h8200;  // reset and restart clear themselves
      1, 2, 3: ;
      14: begin
        if (control[15:14] == 2'b00) mmd_address[phy] = value;
        else if (control[4:0] == 5'd3 && mmd_address[phy] == 16'd0) pcs_control[phy] = value;
      end
      default: registers[phy][index] = value;
    endcase
  endfunction

  // MDC TIMING
  realtime mdc_rise = 0.0;
  realtime mdc_fall = 0.0;
  realtime mdio_change = 0.0;
  logic    phy_driving = 1'b0;
  logic    drive_value = 1'b1;

  assign mdio = phy_driving ? drive_value : 1'bz;

  always @(mdio) begin
    logic    high;
    realtime since_rise;
    high       = mdc;
    since_rise = $realtime - mdc_rise;
    if (phy_reset_n === 1'b1 && !phy_driving && transactions > 0 && inject_now(inject_mdio_hold)) begin
      high       = 1'b1;
      since_rise = 5000.0;
    end
    if (phy_reset_n === 1'b1 && !phy_driving && high && since_rise < HOLD_PS)
      tb_error(ERROR_MDIO, $sformatf("MDIO changed %0.1f ns after the rising MDC edge",
                                     since_rise / 1000.0));
    mdio_change = $realtime;
  end

  always @(negedge mdc) begin
    realtime high_time;
    high_time = $realtime - mdc_rise;
    if (phy_reset_n === 1'b1 && transactions > 0 && inject_now(inject_mdc_high)) high_time -= 100000.0;
    if (phy_reset_n === 1'b1 && high_time < MDC_HALF_MIN_PS)
      tb_error(ERROR_MDIO, $sformatf("MDC high for %0.1f ns", high_time / 1000.0));
    mdc_fall = $realtime;
  end

  // FRAMES
  typedef enum logic [2:0] {PREAMBLE, START, HEADER, TURNAROUND, WRITE_DATA, READ_DATA} state_t;

  state_t      state = PREAMBLE;
  int          ones = 0;
  int          bit_count = 0;
  logic [13:0] header;        // start, operation, PHY address, register address
  logic [17:0] write_bits;    // turnaround and data
  logic [15:0] read_value;
  int          read_index;

  task automatic drive_later(input logic enable, input logic value);
    #(READ_DELAY_PS);
    phy_driving = enable;
    drive_value = value;
  endtask

  always @(posedge mdc) begin
    logic    sampled;
    logic    data_bit;
    int      phy;
    int      index;
    realtime low_time;
    realtime since_change;

    sampled   = mdio;
    low_time  = $realtime - mdc_fall;
    since_change = $realtime - mdio_change;
    if (phy_reset_n === 1'b1 && transactions > 0 && mdc_fall > 0.0 && low_time < 2.0 * MDC_HALF_MIN_PS
        && inject_now(inject_mdc_low))
      low_time -= 100000.0;
    if (phy_reset_n === 1'b1 && transactions > 0 && !phy_driving && state != READ_DATA
        && inject_now(inject_mdio_setup))
      since_change = 5000.0;
    if (phy_reset_n === 1'b1 && mdc_fall > 0.0 && low_time < MDC_HALF_MIN_PS)
      tb_error(ERROR_MDIO, $sformatf("MDC low for %0.1f ns", low_time / 1000.0));
    if (phy_reset_n === 1'b1 && !phy_driving && state != READ_DATA && since_change < SETUP_PS)
      tb_error(ERROR_MDIO, $sformatf("MDIO changed %0.1f ns before the rising MDC edge",
                                     since_change / 1000.0));
    mdc_rise = $realtime;

    if (!phy_reset_n) begin
      state = PREAMBLE;
      ones  = 0;
    end else begin
      case (state)
        PREAMBLE: begin
          if (sampled) ones++;
          else if (ones >= 32) begin
            state     = HEADER;
            header    = '0;
            bit_count = 1;
          end else begin
            if (ones > 0)
              tb_error(ERROR_MDIO, $sformatf("frame after a preamble of %0d bits", ones));
            ones = 0;
          end
        end

        HEADER: begin
          header = {header[12:0], sampled};
          bit_count++;
          if (bit_count == 14) begin
            phy   = int'(header[9:5]);
            index = int'(header[4:0]);
            if (header[13:12] != 2'b01 || header[11:10] == 2'b00 || header[11:10] == 2'b11) begin
              tb_error(ERROR_MDIO, $sformatf("bad start or operation %04b", header[13:10]));
              state = PREAMBLE;
              ones  = 0;
            end else if (header[11:10] == 2'b10) begin
              transactions++;
              state      = READ_DATA;
              read_index = -1;
              read_value = (phy < PHYS) ? read_register(phy, index) : 16'hFFFF;
            end else begin
              state      = WRITE_DATA;
              write_bits = '0;
              bit_count  = 0;
            end
          end
        end

        WRITE_DATA: begin
          write_bits = {write_bits[16:0], sampled};
          bit_count++;
          if (bit_count == 18) begin
            transactions++;
            phy   = int'(header[9:5]);
            index = int'(header[4:0]);
            if (write_bits[17:16] != 2'b10)
              tb_error(ERROR_MDIO, $sformatf("write turnaround %02b", write_bits[17:16]));
            else if (phy < PHYS)
              write_register(phy, index, write_bits[15:0]);
            state = PREAMBLE;
            ones  = 0;
          end
        end

        // Edge k+1 after the register address starts the PHY's zero, edges k+2 to k+17 the
        // data, and edge k+18 releases the line.
        // The bit is taken before the fork, because a forked task's arguments may be
        // evaluated after read_index has moved on.
        READ_DATA: begin
          phy = int'(header[9:5]);
          if (read_index < 0) begin
            if (phy < PHYS) fork drive_later(1'b1, 1'b0); join_none
          end else if (read_index < 16) begin
            data_bit = read_value[15 - read_index];
            if (phy < PHYS) fork drive_later(1'b1, data_bit); join_none
          end else begin
            fork drive_later(1'b0, 1'b1); join_none
            state = PREAMBLE;
            ones  = 0;
          end
          read_index++;
        end

        default: state = PREAMBLE;
      endcase
    end
  end

  always @(negedge phy_reset_n) begin
    reset_phys();
  end

  initial reset_phys();

endmodule
