// Outcome of the extension header walk through one cell from every entry slot.
module parse_walk_table
  import switch_pkg::*;
  import parse_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,

  input  logic                                cell_valid,
  input  logic [NUM_SLOTS-1:0][31:0]          slot_words,   // first header byte in 31:24
  input  logic [NUM_SLOTS-1:0][8:0]           slot_targets, // slot + 1 + extension length
  input  logic                                phase_two,
  input  logic [1:0]                          index,        // cell 0 to 3
  input  logic                                last_cell,
  input  logic [6:0]                          limit,        // window byte that stops the walk
  input  logic                                final_walk,   // no later cell continues the walk

  output outcome_table_t                      outcomes      // held until the next cell
);

  localparam int STAGES = 4;   // two slots composed per stage

  function automatic logic [4:0] saturate_slot(input int value);
    return value > 31 ? 5'd31 : 5'(value);
  endfunction

  // SLOT DECODE
  // Pure function of its arguments, so that every simulator re-evaluates it
  // when the cell attributes change.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic slot_step_t decode_step(input int slot, input logic fragment,
                                             input logic [31:0] word, input logic [8:0] extension_target,
                                             input walk_cell_t attributes);
  /* verilator lint_on UNUSEDSIGNAL */
    slot_step_t step;
    logic [NUM_NODES-1:0] follow;
    logic [7:0] next_header;
    logic [15:0] fragment_offset;
    logic [1:0] next_class;
    int first, needed, target, base;

    first            = slot_window_byte(attributes.phase_two, slot);
    next_header      = word[31:24];
    fragment_offset  = word[15:0];
    next_class       = header_class(next_header);
    needed           = first + (fragment ? 3 : 1);
    base             = 8 * int'(attributes.index);
    target           = fragment ? slot + 1 : int'(extension_target);

    step   = '0;
    follow = '0;
    step.outcome.last = 4'(slot);

    if (slot == NUM_SLOTS - 1 && !attributes.last_cell) begin
      step.outcome.kind     = attributes.final_walk ? KIND_STOP_PENDING : KIND_EXIT;
      step.outcome.slot     = saturate_slot(base + slot);
      step.outcome.fragment = fragment;
    end else if (needed >= int'(attributes.limit)) begin
      step.outcome.kind = KIND_STOP_PENDING;
    end else if (fragment && (fragment_offset & 16'hFFF8) != 16'd0) begin
      step.outcome.kind    = KIND_STOP_FRAGMENT;
      step.outcome.headers = 5'b00001;
    end else if (next_class == CLASS_FINAL) begin
      step.outcome.kind    = KIND_END;
      step.outcome.headers = 5'b00001;
      step.outcome.slot    = saturate_slot(base + target);
    end else if (target >= NUM_SLOTS) begin
      step.outcome.kind     = attributes.final_walk ? KIND_STOP_PENDING : KIND_EXIT;
      step.outcome.headers  = 5'b00001;
      step.outcome.slot     = saturate_slot(base + target);
      step.outcome.fragment = next_class == CLASS_FRAGMENT;
    end else begin
      step.outcome = '0;
      follow[2 * target + (next_class == CLASS_FRAGMENT ? 1 : 0)] = 1'b1;
    end
    step.follow = follow;
    return step;
  endfunction

  // Continue a step with the outcome of its successor, one more header walked.
  function automatic walk_outcome_t compose(input int slot, input slot_step_t step,
                                            input outcome_table_t known);
    walk_outcome_t combined, successor;
    logic [NUM_NODES-1:0] follow;
    combined = step.outcome;
    follow   = step.follow;
    for (int node = 2 * slot + 2; node < NUM_NODES; node++) begin
      if (follow[node]) begin
        successor = known[node];
        combined.kind     |= successor.kind;
        combined.headers  |= {successor.headers[3:0], 1'b1};
        combined.slot     |= successor.slot;
        combined.fragment |= successor.fragment;
        combined.last     |= successor.headers[0] ? successor.last : 4'(slot);
        combined.later    |= {successor.later[1:0], 4'(node / 2)};
      end
    end
    return combined;
  endfunction

  // DECODE STAGE
  walk_cell_t       attributes;
  step_table_t      decoded;
  outcome_table_t   decoded_outcomes;

  assign attributes = {phase_two, index, last_cell, limit, final_walk};

  for (genvar node = 0; node < NUM_NODES; node++) begin : decode
    assign decoded[node] = decode_step(node / 2, node % 2 != 0, slot_words[node / 2],
                                       slot_targets[node / 2], attributes);
    assign decoded_outcomes[node] = decoded[node].outcome;
  end

  // COMPOSITION STAGES
  // Every stage carries the whole step table; synthesis drops the rows that
  // are already composed.
  logic           [STAGES-1:0] stage_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  step_table_t    [STAGES-1:0] stage_steps;
  /* verilator lint_on UNUSEDSIGNAL */
  outcome_table_t [STAGES:0]   stage_outcomes;

  always_ff @(posedge clk) begin
    if (reset) stage_valid[0] <= 1'b0;
    else       stage_valid[0] <= cell_valid;
    stage_steps[0]    <= decoded;
    stage_outcomes[0] <= decoded_outcomes;
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : composition
    localparam int HIGH = NUM_SLOTS - 2 - 2 * stage;
    localparam int LOW  = HIGH - 1;

    outcome_table_t with_high, with_both;

    always_comb begin
      with_high = stage_outcomes[stage];
      with_high[2 * HIGH]     = compose(HIGH, stage_steps[stage][2 * HIGH], stage_outcomes[stage]);
      with_high[2 * HIGH + 1] = compose(HIGH, stage_steps[stage][2 * HIGH + 1], stage_outcomes[stage]);
      with_both = with_high;
      with_both[2 * LOW]      = compose(LOW, stage_steps[stage][2 * LOW], with_high);
      with_both[2 * LOW + 1]  = compose(LOW, stage_steps[stage][2 * LOW + 1], with_high);
    end

    if (stage < STAGES - 1) begin : inner
      always_ff @(posedge clk) begin
        if (reset) stage_valid[stage + 1] <= 1'b0;
        else       stage_valid[stage + 1] <= stage_valid[stage];
        stage_steps[stage + 1]    <= stage_steps[stage];
        stage_outcomes[stage + 1] <= with_both;
      end
    end else begin : output_stage
      always_ff @(posedge clk) begin
        if (stage_valid[stage]) stage_outcomes[stage + 1] <= with_both;
      end
    end
  end

  assign outcomes = stage_outcomes[STAGES];

endmodule
