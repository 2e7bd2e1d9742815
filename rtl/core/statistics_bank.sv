// One bank of 64-bit statistics counters with its read-modify-write pipeline and source sweep.
module statistics_bank
  import switch_pkg::*;
#(
  parameter int SOURCES      = 24,
  parameter int SWEEP_BOUND  = 256  // cycles allowed between two samples of one source
) (
  input  logic                      clk,
  input  logic                      reset,
  output logic                      init_done,

  // FRAME EVENT UPDATES, never held back
  input  logic                      update_valid,
  input  logic [6:0]                update_address,
  input  logic [15:0]               update_amount,

  // REGISTER READ
  input  logic                      read_request,
  input  logic [6:0]                read_address,
  output logic                      read_done,
  output logic [63:0]               read_value,

  // SWEPT 16-BIT SOURCES
  input  logic [SOURCES-1:0][15:0]  source_value,
  input  logic [SOURCES-1:0]        source_gray,
  input  logic [SOURCES-1:0][6:0]   source_address
);

  localparam int INDEX_BITS = $clog2(SOURCES);
  localparam int GROUP_BITS = 2;
  localparam int GROUP_SIZE = 2 ** GROUP_BITS;
  localparam int GROUPS     = (SOURCES + GROUP_SIZE - 1) / GROUP_SIZE;

  typedef struct packed {
    logic        valid;
    logic        read;
    logic [6:0]  address;
    logic [15:0] amount;
  } operation_t;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int index = 14; index >= 0; index--)
      binary[index] = binary[index + 1] ^ gray[index];
    return binary;
  endfunction

  // INITIALISATION
  // Only the 128 words in use are cleared.
  logic [7:0] clear_count;

  assign init_done = clear_count[7];

  always_ff @(posedge clk) begin
    if (reset)           clear_count <= '0;
    else if (!init_done) clear_count <= clear_count + 1'b1;
  end

  // SWEEP
  typedef enum logic [1:0] {SWEEP_GROUP, SWEEP_SAMPLE, SWEEP_CONVERT, SWEEP_READY} sweep_phase_t;

  sweep_phase_t          sweep_phase;
  logic [INDEX_BITS-1:0] sweep_index;
  logic                  sweep_started;     // a whole round has passed since reset
  logic [15:0]           group_sample [GROUPS];
  logic [GROUP_BITS-1:0] sweep_member;
  logic [INDEX_BITS-GROUP_BITS-1:0] sweep_group;
  logic [15:0]           sweep_sample;
  logic                  sweep_sample_gray;
  logic [15:0]           sweep_binary;
  logic [15:0]           sweep_amount;
  logic [15:0]           sweep_binary_now;
  logic [15:0]           last_seen [SOURCES];
  logic                  sweep_issue;

  assign sweep_binary_now = sweep_sample_gray ? gray_to_binary(sweep_sample) : sweep_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_phase   <= SWEEP_GROUP;
      sweep_index   <= '0;
      sweep_started <= 1'b0;
    end else if (init_done) begin
      case (sweep_phase)
        SWEEP_GROUP:   sweep_phase <= SWEEP_SAMPLE;
        SWEEP_SAMPLE:  sweep_phase <= SWEEP_CONVERT;
        SWEEP_CONVERT: sweep_phase <= SWEEP_READY;
        default:
          if (sweep_issue) begin
            sweep_phase <= SWEEP_GROUP;
            if (sweep_index == INDEX_BITS'(SOURCES - 1)) begin
              sweep_index   <= '0;
              sweep_started <= 1'b1;
            end else begin
              sweep_index <= sweep_index + 1'b1;
            end
          end
      endcase
    end
  end

  // The sources are spread over the die, so the value is taken in two
  // registered steps: first the source of the index within every group of
  // four, then the group.
  assign sweep_member = sweep_index[GROUP_BITS-1:0];
  assign sweep_group  = sweep_index[INDEX_BITS-1:GROUP_BITS];

  always_ff @(posedge clk) begin
    if (sweep_phase == SWEEP_GROUP) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_sample[group] <= '0;
        for (int member = 0; member < GROUP_SIZE; member++)
          if (group * GROUP_SIZE + member < SOURCES && sweep_member == GROUP_BITS'(member))
            group_sample[group] <= source_value[group * GROUP_SIZE + member];
      end
    end
  end

  // A Gray source takes its first value after reset as its starting point. A
  // binary source is cleared by the same reset and counts from zero.
  always_ff @(posedge clk) begin
    if (sweep_phase == SWEEP_SAMPLE) begin
      sweep_sample      <= group_sample[sweep_group];
      sweep_sample_gray <= source_gray[sweep_index];
    end
    if (sweep_phase == SWEEP_CONVERT) begin
      sweep_binary <= sweep_binary_now;
      if (!sweep_started)
        sweep_amount <= sweep_sample_gray ? 16'd0 : sweep_binary_now;
      else
        sweep_amount <= sweep_binary_now - last_seen[sweep_index];
    end
    if (sweep_issue) last_seen[sweep_index] <= sweep_binary;
  end

  // ISSUE
  // Frame event updates come at most every second cycle, so a read or a sweep
  // step always finds a free cycle within two.
  logic       read_waiting;
  logic [6:0] read_waiting_address;
  logic       read_issue;
  operation_t issue;

  assign read_issue  = init_done && !update_valid && read_waiting;
  assign sweep_issue = init_done && !update_valid && !read_waiting && sweep_phase == SWEEP_READY;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_waiting <= 1'b0;
    end else if (read_request) begin
      read_waiting         <= 1'b1;
      read_waiting_address <= read_address;
    end else if (read_issue) begin
      read_waiting <= 1'b0;
    end
  end

  always_comb begin
    issue = '0;
    if (update_valid && init_done) begin
      issue.valid   = 1'b1;
      issue.address = update_address;
      issue.amount  = update_amount;
    end else if (read_issue) begin
      issue.valid   = 1'b1;
      issue.read    = 1'b1;
      issue.address = read_waiting_address;
    end else if (sweep_issue) begin
      issue.valid   = 1'b1;
      issue.address = source_address[sweep_index];
      issue.amount  = sweep_amount;
    end
  end

  // PIPELINE
  // Issue reads the RAM, the next stage registers the word, the add stage
  // sums and the write stage writes back. The RAM word misses the three
  // operations issued just before, so each stage's address is compared one
  // cycle ahead and the youngest match replaces the RAM word.
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t  stage_read, stage_add, stage_write;   // the write stage needs only the address
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_match_add, read_match_write, read_match_older;
  logic        add_match_write;
  logic [63:0] add_word, write_sum, older_sum;
  logic [63:0] memory_word, read_word, add_old, add_sum;

  assign add_old = add_match_write ? write_sum : add_word;
  assign add_sum = add_old + 64'(stage_add.amount);

  always_comb begin
    if (read_match_write)      read_word = write_sum;
    else if (read_match_older) read_word = older_sum;
    else                       read_word = memory_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_read.valid  <= 1'b0;
      stage_add.valid   <= 1'b0;
      stage_write.valid <= 1'b0;
    end else begin
      stage_read  <= issue;
      stage_add   <= stage_read;
      stage_write <= stage_add;
    end
  end

  always_ff @(posedge clk) begin
    read_match_add   <= issue.valid && stage_read.valid && stage_read.address == issue.address;
    read_match_write <= issue.valid && stage_add.valid && stage_add.address == issue.address;
    read_match_older <= issue.valid && stage_write.valid && stage_write.address == issue.address;
    add_match_write  <= read_match_add;
    older_sum        <= write_sum;
  end

  // The sums reset to zero and change only with an operation, so the clear
  // writes the write stage's sum without a multiplexer.
  always_ff @(posedge clk) begin
    if (reset) begin
      add_word  <= '0;
      write_sum <= '0;
    end else begin
      if (stage_read.valid) add_word  <= read_word;
      if (stage_add.valid)  write_sum <= add_sum;
    end
  end

  statistics_ram counters (
    .clk           (clk),
    .write_enable  (!init_done || stage_write.valid),
    .write_address (init_done ? stage_write.address : clear_count[6:0]),
    .write_data    (write_sum),
    .read_enable   (issue.valid),
    .read_address  (issue.address),
    .read_data     (memory_word)
  );

  // READ ANSWER
  // The value is zero outside its done cycle, so the banks' answers can be ORed.
  always_ff @(posedge clk) begin
    if (reset || !(stage_add.valid && stage_add.read)) begin
      read_done  <= 1'b0;
      read_value <= '0;
    end else begin
      read_done  <= 1'b1;
      read_value <= add_old;
    end
  end

`ifndef SYNTHESIS
  // SWEEP BOUND
  // A step is a group sample, a sample, a convert and at most four cycles of
  // waiting (an update, a read, an update), so a round of 26 sources takes at
  // most 182 cycles. A source is sampled when its group register takes it.
  longint unsigned cycle;
  longint unsigned sampled_at [SOURCES];
  logic [SOURCES-1:0] sampled;
  longint unsigned longest_gap;      // for the testbench log

  always @(posedge clk) begin
    if (reset) begin
      cycle       <= 0;
      sampled     <= '0;
      longest_gap <= 0;
    end else begin
      cycle <= cycle + 1;
      if (init_done && sweep_phase == SWEEP_GROUP) begin
        if (sampled[sweep_index]) begin
          if (cycle - sampled_at[sweep_index] > 64'(SWEEP_BOUND))
            $error("statistics_bank: source %0d sampled %0d cycles after its previous sample",
                   sweep_index, cycle - sampled_at[sweep_index]);
          if (cycle - sampled_at[sweep_index] > longest_gap)
            longest_gap <= cycle - sampled_at[sweep_index];
        end
        sampled[sweep_index]    <= 1'b1;
        sampled_at[sweep_index] <= cycle;
      end
      if (update_valid && !init_done)
        $error("statistics_bank: update to word %0d during initialisation is lost", update_address);
    end
  end
`endif

endmodule
