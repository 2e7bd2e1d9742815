// Simulation model of the ECP5 block RAM in the 9, 18 and 36-bit modes that synthesis maps to.
module DP16KD #(
  parameter integer DATA_WIDTH_A        = 18,
  parameter integer DATA_WIDTH_B        = 18,
  parameter string  REGMODE_A           = "NOREG",
  parameter string  REGMODE_B           = "NOREG",
  parameter string  RESETMODE           = "SYNC",
  parameter string  ASYNC_RESET_RELEASE = "SYNC",
  parameter string  CSDECODE_A          = "0b000",
  parameter string  CSDECODE_B          = "0b000",
  parameter string  WRITEMODE_A         = "NORMAL",
  parameter string  WRITEMODE_B         = "NORMAL",
  parameter string  CLKAMUX             = "CLKA",
  parameter string  CLKBMUX             = "CLKB",
  parameter string  GSR                 = "ENABLED",
  parameter string  INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
                    INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
                    INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
                    INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
                    INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
                    INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
                    INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
                    INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
                    INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
                    INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
                    INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
                    INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
                    INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
                    INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
                    INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
                    INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
  input  wire ADA3, ADA2, ADA1, ADA0,
  input  wire CEA, OCEA, CLKA, WEA, RSTA,
  input  wire CSA2, CSA1, CSA0,
  output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
  input  wire ADB3, ADB2, ADB1, ADB0,
  input  wire CEB, OCEB, CLKB, WEB, RSTB,
  input  wire CSB2, CSB1, CSB0,
  output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // PINS AS VECTORS
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                           ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                           ADB3, ADB2, ADB1, ADB0};

  logic [17:0] data_out_a = '0;
  logic [17:0] data_out_b = '0;
  logic [17:0] wide_low   = '0;  // lower half of a 36-bit read

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = DATA_WIDTH_B == 36 ? wide_low
                                                                                : data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // The array is kept as 2,048 nine-bit bytes. An 18-bit word is bytes 2a and 2a + 1 and a
  // 36-bit word bytes 4a to 4a + 3, lowest byte in the lowest bits, which is the order in
  // which synthesis packs INITVAL and the byte enables.
  logic [8:0] memory [2048];

  // SETTINGS CHECK
  // Port A at 36 bits is the write side of the pseudo dual-port mode and port B at 36 bits its
  // read side. The output registers, the narrow modes and mixed widths are not modelled, so a
  // netlist that asks for them stops the run.
  function automatic logic supported_width(integer width);
    return width == 9 || width == 18 || width == 36;
  endfunction

  function automatic logic [2:0] chip_select_code(string decode);
    logic [2:0] code;
    code = '0;
    for (int index = 0; index < 3; index++)
      code[2 - index] = decode.getc(2 + index) == "1";
    return code;
  endfunction

  localparam logic [64*320-1:0] INITIAL_CONTENTS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  logic [2:0] select_a;
  logic [2:0] select_b;

  initial begin
    if (!supported_width(DATA_WIDTH_A) || !supported_width(DATA_WIDTH_B)
        || DATA_WIDTH_A != DATA_WIDTH_B || REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: widths %0d and %0d with %s and %s are not modelled", DATA_WIDTH_A,
             DATA_WIDTH_B, REGMODE_A, REGMODE_B);
    select_a = chip_select_code(CSDECODE_A);
    select_b = chip_select_code(CSDECODE_B);

    // Each INITVAL holds sixteen 18-bit words in 20-bit slots
    for (int word = 0; word < 1024; word++) begin
      logic [17:0] value;
      value = INITIAL_CONTENTS[320 * (word / 16) + 20 * (word % 16) +: 18];
      memory[2 * word]     = value[8:0];
      memory[2 * word + 1] = value[17:9];
    end
  end

  // ADDRESSING
  function automatic int first_byte(logic [13:0] address, integer width);
    case (width)
      9:       return int'(address[13:3]);
      18:      return int'({address[13:4], 1'b0});
      default: return int'({address[13:5], 2'b00});
    endcase
  endfunction

  function automatic logic [3:0] byte_enables(logic [13:0] address, integer width);
    case (width)
      9:       return 4'b0001;
      18:      return {2'b00, address[1:0]};
      default: return address[3:0];
    endcase
  endfunction

  function automatic logic [35:0] read_word(int first, integer width);
    logic [35:0] value;
    value = '0;
    for (int index = 0; index < width / 9; index++)
      value[9 * index +: 9] = memory[first + index];
    return value;
  endfunction

  // PORT A
  // At 36 bits the write data takes DIB as its upper half, and DOA belongs to port B.
  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

  always @(posedge clock_a) begin
    logic [35:0] write_data;
    logic [35:0] old_data;
    logic [3:0]  enables;
    int          first;

    if (CEA && {CSA2, CSA1, CSA0} == select_a) begin
      first      = first_byte(address_a, DATA_WIDTH_A);
      enables    = byte_enables(address_a, DATA_WIDTH_A);
      write_data = {data_in_b, data_in_a};
      old_data   = read_word(first, DATA_WIDTH_A);

      if (WEA) begin
        for (int index = 0; index < DATA_WIDTH_A / 9; index++)
          if (enables[index]) memory[first + index] <= write_data[9 * index +: 9];
        if (WRITEMODE_A == "WRITETHROUGH")         data_out_a <= write_data[17:0];
        else if (WRITEMODE_A == "READBEFOREWRITE") data_out_a <= old_data[17:0];
      end else begin
        data_out_a <= old_data[17:0];
      end
    end
  end

  // PORT B
  // At 36 bits port B only reads, and its word leaves on DOA and DOB together.
  always @(posedge clock_b) begin
    logic [35:0] old_data;
    logic [3:0]  enables;
    int          first;

    if (CEB && {CSB2, CSB1, CSB0} == select_b) begin
      first    = first_byte(address_b, DATA_WIDTH_B);
      enables  = byte_enables(address_b, DATA_WIDTH_B);
      old_data = read_word(first, DATA_WIDTH_B);

      if (DATA_WIDTH_B == 36) begin
        {data_out_b, wide_low} <= old_data;
      end else if (WEB) begin
        for (int index = 0; index < DATA_WIDTH_B / 9; index++)
          if (enables[index]) memory[first + index] <= data_in_b[9 * index +: 9];
        if (WRITEMODE_B == "WRITETHROUGH")         data_out_b <= data_in_b;
        else if (WRITEMODE_B == "READBEFOREWRITE") data_out_b <= old_data[17:0];
      end else begin
        data_out_b <= old_data[17:0];
      end
    end
  end

  // The output reset is not modelled. Synthesis ties RSTA and RSTB low, and a netlist that
  // raises either stops the run.
  always @(posedge RSTA or posedge RSTB)
    $fatal(1, "DP16KD %m: output reset raised, which the model does not support");

endmodule
