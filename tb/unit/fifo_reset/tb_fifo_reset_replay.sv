// Replay of the checker's counterexamples on fifo_reset, one edge or request move at a time.
`timescale 1ns / 1fs
module tb_fifo_reset_replay;

  // CASES
  // Each step list comes from a checker trace of murphi/fifo_reset.m through
  // murphi_trace_steps.py. A step is an edge of one clock with its late
  // first-stage samples and pointer step, or a request move, followed by the
  // model's write open, write reset, read open and read reset after it.
  string case_name = "";
  string steps [$];
  logic  compare_outputs = 1'b1;
  logic  show_steps = 1'b0;           // +show_steps prints the handshake after every step

  task automatic load_case(input string name);
    if (name == "pointer_before_reset") begin
      // CHECK_OPEN_IN_PEER_RESET=false SPACED_REQUESTS=true CHECK_REOPEN=false MAX_STOPS=0, one thread
      steps = '{
        "start R faster =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0100",
        "edge R =0100",
        "edge W =0000",
        "edge R =0000",
        "edge W =1000",
        "edge R =1000",
        "edge W step =1000",
        "edge R =1010",
        "rise W =0110",
        "edge W =0110",
        "edge R late_own =0110",
        "edge R =0100",
        "edge W =0100",
        "edge R =0101",
        "edge R =0101"
      };
    end else if (name == "open_after_gap") begin
      // CHECK_JUMP_BEFORE_RESET=false CHECK_REOPEN=false MAX_STOPS=0, one thread
      steps = '{
        "start W faster =0101",
        "edge W =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R late_own =0101",
        "rise W =0101",
        "fall W =0101",
        "edge W =0101",
        "edge W =0101",
        "edge R late_own =0101",
        "edge W =0101",
        "edge W =0101",
        "edge R =0100",
        "edge W late_in_request =0100",
        "edge R =0101",
        "edge W late_active =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W late_open =0001",
        "edge W =1001",
        "edge R =1001",
        "edge W =1001"
      };
    end else if (name == "answer_needed") begin
      // FAULT_NO_ANSWER_CHECK=true on the spaced run, one thread. The outputs
      // are those of the faulty model, so they are not compared.
      compare_outputs = 1'b0;
      steps = '{
        "start W faster =0101",
        "edge W =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W =0101",
        "edge R =0101",
        "rise W =0101",
        "fall W =0101",
        "edge W =0101",
        "edge W =0101",
        "edge R late_own =0101",
        "edge W =0101",
        "edge W =0101",
        "edge R =0100",
        "edge W =0100",
        "edge R =0101",
        "edge W late_active =0101",
        "edge W =0101",
        "edge R =0101",
        "edge W late_open =0001",
        "edge W =1001",
        "edge R =1001",
        "edge W =1001"
      };
    end else begin
      $fatal(1, "unknown case %s", name);
    end
  endtask

  // DUT
  // The model starts with both sides held and every synchronizer at its
  // reset value, so the bench puts the same values in before the first step.
  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_reset_request = 1'b0;
  logic read_reset_request = 1'b0;
  logic write_reset;
  logic read_reset;
  logic write_held;
  logic read_held;
  logic write_open;
  logic read_open;

  fifo_reset dut (
    .write_clk           (write_clk),
    .write_reset_request (write_reset_request),
    .read_clk            (read_clk),
    .read_reset_request  (read_reset_request),
    .write_reset         (write_reset),
    .read_reset          (read_reset),
    .write_held          (write_held),
    .read_held           (read_held),
    .write_open          (write_open),
    .read_open           (read_open)
  );

  // CHECKS
  logic write_pending;
  logic read_pending;
  logic armed = 1'b0;

  fifo_reset_side_checks #(
    .SIDE ("write")
  ) u_write_checks (
    .clk          (write_clk),
    .own_request  (write_reset_request),
    .peer_request (read_reset_request),
    .reset        (write_reset),
    .held         (write_held),
    .open         (write_open),
    .peer_reset   (read_reset),
    .peer_pending (read_pending),
    .armed        (armed),
    .pending      (write_pending)
  );

  fifo_reset_side_checks #(
    .SIDE ("read")
  ) u_read_checks (
    .clk          (read_clk),
    .own_request  (read_reset_request),
    .peer_request (write_reset_request),
    .reset        (read_reset),
    .held         (read_held),
    .open         (read_open),
    .peer_reset   (write_reset),
    .peer_pending (write_pending),
    .armed        (armed),
    .pending      (read_pending)
  );

  // POINTERS
  // As in the model: cleared, or stepped in session A (01) or B (10), the
  // session changing each time a stepped pointer is cleared.
  logic [1:0] write_pointer = '0;
  logic [1:0] read_pointer = '0;
  logic       write_session_b = 1'b0;
  logic       read_session_b = 1'b0;
  logic       write_step = 1'b0;
  logic       read_step = 1'b0;
  logic [1:0] write_pointer_synced;   // on read_clk
  logic [1:0] read_pointer_synced;    // on write_clk
  logic [1:0] write_pointer_seen = '0;
  logic [1:0] read_pointer_seen = '0;
  logic       write_jump = 1'b0;      // seen on read_clk
  logic       read_jump = 1'b0;       // seen on write_clk
  int         errors_jump_out_of_reset = 0;
  int         errors_jump_before_reset = 0;
  int         errors_mismatch = 0;

  always @(posedge write_clk) begin
    if (write_reset) begin
      if (write_pointer != '0) write_session_b <= !write_session_b;
      write_pointer <= '0;
    end else if (write_step) begin
      write_pointer <= write_session_b ? 2'b10 : 2'b01;
    end
  end

  always @(posedge read_clk) begin
    if (read_reset) begin
      if (read_pointer != '0) read_session_b <= !read_session_b;
      read_pointer <= '0;
    end else if (read_step) begin
      read_pointer <= read_session_b ? 2'b10 : 2'b01;
    end
  end

  sync_bit #(
    .WIDTH (2)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .reset    (read_held),
    .async_in (write_pointer),
    .sync_out (write_pointer_synced)
  );

  sync_bit #(
    .WIDTH (2)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .reset    (write_held),
    .async_in (read_pointer),
    .sync_out (read_pointer_synced)
  );

  task automatic report_jump(input string name, inout logic jump, input logic reset);
    if (jump) begin
      if (reset) begin
        errors_jump_before_reset++;
        $display("ERROR pointer_jump_before_reset %s at %.3f ns: the side's reset follows on the next edge",
                 name, $realtime);
      end else begin
        errors_jump_out_of_reset++;
        $display("ERROR pointer_jump_out_of_reset %s at %.3f ns", name, $realtime);
      end
      jump = 1'b0;
    end
  endtask

  always @(posedge read_clk) begin
    report_jump("write pointer on read_clk", write_jump, read_reset);
    if (read_reset) begin
      write_pointer_seen <= '0;
    end else begin
      if (write_pointer_synced != write_pointer_seen && write_pointer_seen != '0) write_jump = 1'b1;
      write_pointer_seen <= write_pointer_synced;
    end
  end

  always @(posedge write_clk) begin
    report_jump("read pointer on write_clk", read_jump, write_reset);
    if (write_reset) begin
      read_pointer_seen <= '0;
    end else begin
      if (read_pointer_synced != read_pointer_seen && read_pointer_seen != '0) read_jump = 1'b1;
      read_pointer_seen <= read_pointer_synced;
    end
  end

  // STEPS
  // Inputs of every first stage as the last edge of its clock saw them. A
  // late sample puts that value back after the edge.
  logic [2:0] write_peer_before = '0;
  logic [2:0] read_peer_before = '0;
  logic       write_open_before = 1'b0;
  logic       read_open_before = 1'b0;
  logic [1:0] write_pointer_before = '0;   // read pointer at write_clk's last edge
  logic [1:0] read_pointer_before = '0;    // write pointer at read_clk's last edge

  function automatic logic has(input string step, input string word);
    for (int i = 0; i + word.len() <= step.len(); i++)
      if (step.substr(i, i + word.len() - 1) == word) return 1'b1;
    return 1'b0;
  endfunction

  task automatic write_edge(input string step);
    logic [2:0] peer_now;
    logic       open_now;
    logic [1:0] pointer_now;
    peer_now    = dut.u_write_peer_sync.async_in;
    open_now    = dut.u_read_active_sync.async_in;
    pointer_now = read_pointer;
    write_step  = has(step, "step");
    write_clk   = 1'b1;
    #0.001;
    write_step  = 1'b0;
    if (has(step, "late_release"))    dut.u_write_request.chain[0] = 1'b1;
    if (has(step, "late_own"))        dut.u_write_peer_sync.first_stage[2] = write_peer_before[2];
    if (has(step, "late_in_request")) dut.u_write_peer_sync.first_stage[1] = write_peer_before[1];
    if (has(step, "late_active"))     dut.u_write_peer_sync.first_stage[0] = write_peer_before[0];
    if (has(step, "late_open"))       dut.u_read_active_sync.first_stage = write_open_before;
    if (has(step, "late_pointer"))    u_read_pointer_sync.first_stage = write_pointer_before;
    write_peer_before    = peer_now;
    write_open_before    = open_now;
    write_pointer_before = pointer_now;
    #4.999;
    write_clk = 1'b0;
  endtask

  task automatic read_edge(input string step);
    logic [2:0] peer_now;
    logic       open_now;
    logic [1:0] pointer_now;
    peer_now    = dut.u_read_peer_sync.async_in;
    open_now    = dut.u_write_active_sync.async_in;
    pointer_now = write_pointer;
    read_step   = has(step, "step");
    read_clk    = 1'b1;
    #0.001;
    read_step   = 1'b0;
    if (has(step, "late_release"))    dut.u_read_request.chain[0] = 1'b1;
    if (has(step, "late_own"))        dut.u_read_peer_sync.first_stage[2] = read_peer_before[2];
    if (has(step, "late_in_request")) dut.u_read_peer_sync.first_stage[1] = read_peer_before[1];
    if (has(step, "late_active"))     dut.u_read_peer_sync.first_stage[0] = read_peer_before[0];
    if (has(step, "late_open"))       dut.u_write_active_sync.first_stage = read_open_before;
    if (has(step, "late_pointer"))    u_write_pointer_sync.first_stage = read_pointer_before;
    read_peer_before    = peer_now;
    read_open_before    = open_now;
    read_pointer_before = pointer_now;
    #4.999;
    read_clk = 1'b0;
  endtask

  initial begin
    string step;
    string expected;
    int    errors;

    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "no +case=NAME");
    show_steps = $test$plusargs("show_steps");
    load_case(case_name);

    dut.u_write_peer_sync.first_stage  = 3'b101;
    dut.u_write_peer_sync.second_stage = 3'b101;
    dut.u_read_peer_sync.first_stage   = 3'b101;
    dut.u_read_peer_sync.second_stage  = 3'b101;
    dut.u_read_active_sync.first_stage   = 1'b0;
    dut.u_read_active_sync.second_stage  = 1'b0;
    dut.u_write_active_sync.first_stage  = 1'b0;
    dut.u_write_active_sync.second_stage = 1'b0;
    u_write_pointer_sync.first_stage  = '0;
    u_write_pointer_sync.second_stage = '0;
    u_read_pointer_sync.first_stage   = '0;
    u_read_pointer_sync.second_stage  = '0;
    write_peer_before = 3'b101;
    read_peer_before  = 3'b101;
    #1.0;
    armed = 1'b1;
    #4.0;

    foreach (steps[i]) begin
      step = steps[i];
      if (step.substr(0, 5) == "edge W")      write_edge(step);
      else if (step.substr(0, 5) == "edge R") read_edge(step);
      else if (step.substr(0, 5) == "rise W") write_reset_request = 1'b1;
      else if (step.substr(0, 5) == "fall W") write_reset_request = 1'b0;
      else if (step.substr(0, 5) == "rise R") read_reset_request = 1'b1;
      else if (step.substr(0, 5) == "fall R") read_reset_request = 1'b0;
      else if (step.substr(0, 4) != "start" && step.substr(0, 5) != "stop W")
        $fatal(1, "step %0d not understood: %s", i, step);
      #5.0;
      if (show_steps)
        $display("%2d %-36s W own %b req %b ans %b peer %b act %b open %b reset %b | R own %b req %b ans %b peer %b act %b open %b reset %b | seen W %b R %b",
                 i, step, dut.write_own, dut.write_in_request, dut.write_answer, dut.write_peer_active,
                 dut.write_active, write_open, write_reset, dut.read_own, dut.read_in_request, dut.read_answer,
                 dut.read_peer_active, dut.read_active, read_open, read_reset, read_pointer_seen, write_pointer_seen);

      // The last step of a trace is the move on which the checker stopped,
      // and the trace does not show all of its effects.
      expected = step.substr(step.len() - 4, step.len() - 1);
      if (compare_outputs && i != steps.size() - 1 && expected != $sformatf("%b%b%b%b", write_open, write_reset, read_open, read_reset)) begin
        errors_mismatch++;
        $display("ERROR model_mismatch after step %0d (%s): RTL gives %b%b%b%b", i, step,
                 write_open, write_reset, read_open, read_reset);
      end
    end

    // Two more edges of each clock so that a jump on the last step is classified
    repeat (2) begin
      write_edge("edge W");
      #5.0;
      read_edge("edge R");
      #5.0;
    end

    errors = u_write_checks.errors() + u_read_checks.errors() + errors_jump_out_of_reset
           + errors_jump_before_reset + errors_mismatch;
    if (errors != 0) $display("FAIL tb_fifo_reset_replay %s: %0d errors", case_name, errors);
    else             $display("PASS tb_fifo_reset_replay %s: %0d steps", case_name, steps.size());
    $finish;
  end

endmodule
