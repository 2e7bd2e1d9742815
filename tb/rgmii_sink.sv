// RGMII transmit-side PHY model for one port that hands received frames to the reference model.
module rgmii_sink #(
  parameter int PORT = 0
) (
  input  logic       phy_reset_n,
  input  logic       tx_reset,          // transmit domain, which may cut a frame in its preamble
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  output int         frames_received
);
  timeunit 1ps;
  timeprecision 1fs;
  import tb_pkg::*;

  // The PHY delays TXC by about 2 ns, so data launched on a TXC edge is sampled that long after it.
  localparam realtime SAMPLE_DELAY_PS = 2000.0;
  localparam int      MINIMUM_GAP     = 12;
  localparam int      PREAMBLE_BYTES  = 7;
  localparam int      CORRUPT_INDEX   = 20;

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA} state_t;

  state_t state;
  int     preamble_count;
  int     frame_index;
  int     gap_count;
  bit     seen_frame;
  bit     frame_error;

  logic [3:0] low_nibble;
  logic [3:0] high_nibble;
  logic       tx_en;
  logic       tx_er;

  function automatic void end_frame();
    if (state == DATA) begin
      model_tx_end(PORT, int'(frame_error));
      frames_received++;
    end else if (!tx_reset) begin
      tb_error(ERROR_MONITOR, $sformatf("port %0d: TX_EN dropped before the SFD", PORT));
    end
    state      = IDLE;
    gap_count  = 1;
    seen_frame = 1'b1;
  endfunction

  function automatic void preamble_byte(logic [7:0] value);
    if (preamble_count == 2 && inject_now(inject_tx_preamble)) value = value ^ 8'h10;

    if (value == 8'hD5) begin
      if (preamble_count != PREAMBLE_BYTES)
        tb_error(ERROR_MONITOR, $sformatf("port %0d: SFD after %0d preamble bytes",
                                          PORT, preamble_count));
      state       = DATA;
      frame_index = 0;
    end else begin
      if (value != 8'h55)
        tb_error(ERROR_MONITOR, $sformatf("port %0d: preamble byte %02h", PORT, value));
      preamble_count++;
    end
  endfunction

  function automatic void data_byte(logic [7:0] value);
    if (frame_index == CORRUPT_INDEX && inject_now(inject_tx_byte)) begin
      value = value ^ 8'h01;
      $display("TB port %0d: transmitted byte %0d flipped before the model", PORT, frame_index);
    end
    model_tx_byte(PORT, int'(value));
    frame_index++;
  endfunction

  function automatic void take_byte(logic [7:0] value, logic en, logic er);
    if (en || er) last_activity = $realtime;

    // Idle byte or end of frame
    if (!en) begin
      if (er) tb_error(ERROR_MONITOR, $sformatf("port %0d: TX_ER without TX_EN", PORT));
      if (state != IDLE) end_frame();
      else gap_count++;
      return;
    end

    case (state)
      IDLE: begin
        if (seen_frame && inject_now(inject_tx_gap)) gap_count = MINIMUM_GAP - 1;
        if (seen_frame && gap_count < MINIMUM_GAP)
          tb_error(ERROR_MONITOR, $sformatf("port %0d: inter-frame gap of %0d bytes",
                                            PORT, gap_count));
        state          = PREAMBLE;
        preamble_count = 0;
        frame_error    = 1'b0;
        preamble_byte(value);
      end
      PREAMBLE: preamble_byte(value);
      default:  data_byte(value);
    endcase
    frame_error = frame_error | er;
  endfunction

  // PIN SAMPLING
  initial begin
    state           = IDLE;
    frames_received = 0;
    gap_count       = 0;
    seen_frame      = 1'b0;

    forever begin
      @(posedge txc);
      #(SAMPLE_DELAY_PS);
      low_nibble = txd;
      tx_en      = tx_ctl;

      @(negedge txc);
      #(SAMPLE_DELAY_PS);
      high_nibble = txd;
      tx_er       = tx_ctl ^ tx_en;

      if (seen_frame && state == IDLE && !tx_en && inject_now(inject_tx_false_carrier))
        tx_er = 1'b1;

      // A PHY held in reset ignores its transmit pins.
      if (phy_reset_n) take_byte({high_nibble, low_nibble}, tx_en, tx_er);
    end
  end

endmodule
