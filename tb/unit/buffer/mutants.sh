#!/bin/sh
# Plants one fault at a time in a copy of the RTL and runs the unit test that
# must catch it. Exits non-zero if any fault goes unnoticed.
set -u

build=${1:-build/buffer/mutants}
sources="rtl/switch_pkg.sv rtl/core/ecc_pkg.sv rtl/lib/ram_1r1w.sv rtl/core/buffer_free_list.sv
rtl/core/buffer_queue.sv rtl/core/buffer_manager.sv rtl/core/egress_queues.sv
rtl/core/egress_scheduler.sv rtl/core/buffer_egress.sv"
missed=0
caught=0

plant() {
  name=$1 file=$2 pattern=$3 replacement=$4 test=$5
  plant_script "$name" "$file" "$test" <<EOF
s/$pattern/$replacement/
EOF
}

# Reads sed expressions from standard input, one a line. Every one of them
# must change the file, or the fault counts as missed.
plant_script() {
  name=$1 file=$2 test=$3
  directory=$build/$name
  rm -rf "$directory"
  mkdir -p "$directory"
  for source in $sources; do cp "$source" "$directory/"; done
  target=$directory/$(basename "$file")
  cat > "$directory/plant.sed"
  applied=1
  while IFS= read -r expression; do
    cp "$target" "$directory/before"
    sed -i "$expression" "$target"
    cmp -s "$directory/before" "$target" && applied=0
  done < "$directory/plant.sed"
  if [ "$applied" -eq 0 ]; then
    echo "$name: pattern not found"
    missed=$((missed + 1))
    return
  fi
  copies=""
  for source in $sources; do copies="$copies $directory/$(basename "$source")"; done
  if ! verilator --binary --timing -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module buffer_tb -Mdir "$directory/obj" -o buffer_tb \
      $copies tb/unit/buffer/buffer_tb.sv > "$directory/build.log" 2>&1; then
    echo "$name: does not build"
    missed=$((missed + 1))
    return
  fi
  "$directory/obj/buffer_tb" "+test=$test" > "$directory/run.log" 2>&1
  result=$(grep "passed, .* failed" "$directory/run.log")
  if grep -q "passed, [1-9][0-9]* failed" "$directory/run.log"; then
    echo "$name: caught by $test ($result)"
    caught=$((caught + 1))
  else
    echo "$name: NOT caught by $test (${result:-no result})"
    missed=$((missed + 1))
  fi
}

plant no_count_forwarding rtl/core/buffer_manager.sv \
  'if (writing \&\& slot.valid' 'if (1'"'"'b0 \&\& slot.valid' broadcast
plant credit_not_taken rtl/core/egress_scheduler.sv \
  "- 3'(charged);" "- 3'(1'b0);" stream
plant no_correction rtl/core/ecc_pkg.sv \
  'result\[column\] = data\[column\] ^ (word_syndrome' 'result[column] = data[column] | 1'"'"'b0 \& (word_syndrome' ecc
plant no_cell_limit rtl/core/buffer_manager.sv \
  "14'(queue_cells\[port\]) <= " "14'd0 <= " threshold
plant no_frame_limit rtl/core/buffer_manager.sv \
  "14'(queue_frames\[port\]) < frame_limit" "1'b1" frames
plant reservation_unbounded rtl/core/buffer_manager.sv \
  "reserved_used\[in_tag.port\] < 6'(RESERVED_CELLS)" "1'b1" cut
plant chain_walk_short rtl/core/buffer_manager.sv \
  "walk_active \&\& walk_left != 1;" "walk_active \&\& walk_left > 2;" drops
plant closed_port_charged rtl/core/egress_scheduler.sv \
  "charged = taken \&\& !(!candidates_new \&\& discard\[port\]);" "charged = taken;" closed
# Only a close of one or two cycles between the pick and the select tells
# this fault apart. The FIFO reset never closes tx_open for fewer than five
# cycles, so in the whole switch the fault is equivalent.
plant_script close_after_pick_written rtl/core/egress_scheduler.sv pickclose <<'EOF'
s/(pick_held_ports \& fifo_open) != 0 \&\& !pick_cancel/(pick_held_ports \& fifo_open) != 0/
s/select_starts\[port\] \&\& !pick_cancel/select_starts[port]/
EOF
plant no_frame_release rtl/core/buffer_manager.sv \
  "count_write \&\& write_free \&\& write_last;" "1'b0;" broadcast
plant chain_queue_shallow rtl/core/buffer_manager.sv \
  "CHAIN_DEPTH   = 512;" "CHAIN_DEPTH   = 32;" backlog

# Murphi counterexamples, each against its replay
plant replay_abort_drops_chain rtl/core/buffer_manager.sv \
  "d1_droppable   <= take_decision \&\& !ended_head.cut$" \
  "d1_droppable   <= take_decision \&\& !ended_head.cut \&\& ended_head.status != END_ABORTED" abort
plant replay_no_count_forwarding rtl/core/buffer_manager.sv \
  'if (writing \&\& slot.valid' 'if (1'"'"'b0 \&\& slot.valid' readcount

# The walk frees a cell and reads its link two slots later, so that the
# freed cell is taken again before the read, as in the faulted Murphi model.
plant_script replay_walk_link_late rtl/core/buffer_manager.sv walklink <<'EOF'
s/^  logic                 walk_returned;$/&\n  logic [1:0]           walk_freed;      \/\/ slots since the free/
s/^  assign walk_read = slot_phase \&\& walk_active \&\& walk_left != 1;$/  assign walk_read = slot_phase \&\& walk_active \&\& walk_freed == 2'd2;/
s/^      walk_returned <= 1'b0;$/&\n      walk_freed    <= 2'd0;/
s/^        walk_left   <= chain_head.cell_count;$/&\n        walk_freed  <= 2'd0;/
s/^      end else if (slot_phase \&\& walk_active) begin$/      end else if (slot_phase \&\& walk_active \&\& walk_freed == 2'd0) begin\n        walk_freed <= 2'(walk_left != 1);/
s/^      end else if (walk_returned) begin$/      end else if (slot_phase \&\& walk_active) begin\n        walk_freed <= walk_freed == 2'd2 ? 2'd0 : 2'd2;\n&/
s/free_push <= slot_phase ? walk_active :/free_push <= slot_phase ? walk_active \&\& walk_freed == 2'd0 :/
s/given\[port\] <= slot_phase ? walk_active \&\&/given[port] <= slot_phase ? walk_active \&\& walk_freed == 2'd0 \&\&/
EOF

# Slot use and strict priority at the frame boundary
plant_script pick_slot_skipped rtl/core/egress_scheduler.sv linerate <<'EOF'
s/^  logic \[NUM_PORTS-1:0\] continuing;$/&\n  logic [5:0] skip_count;\n  always_ff @(posedge clk) if (reset) skip_count <= '0; else if (slot_phase) skip_count <= skip_count + 1'b1;/
s/choose = slot_phase \&\& granted;/choose = slot_phase \&\& granted \&\& skip_count != 6'd0;/
EOF
# queue_ready_stale is equivalent since the scheduler registers queue_ready
# (frames_waiting): a flag rises only in the first cycle of a slot, so the copy
# two cycles back equals the one-cycle copy at every grant. It stays listed
# and is not run; queue_ready_two_slots_stale is planted in its place.
# plant_script queue_ready_stale rtl/core/egress_scheduler.sv linerate <<'EOF'
# s/^  logic \[NUM_PORTS-1:0\] continuing;$/&\n  logic [NUM_PORTS-1:0] ready_late;\n  logic [NUM_PORTS-1:0] ready_later;\n  always_ff @(posedge clk) begin\n    ready_late  <= queue_ready;\n    ready_later <= ready_late;\n  end/
# s/starting\[port\]   = !busy\[port\] \&\& frames_waiting\[port\]/starting[port]   = !busy[port] \&\& frames_waiting[port] \&\& ready_later[port]/
# EOF
plant_script queue_ready_two_slots_stale rtl/core/egress_scheduler.sv linerate <<'EOF'
s/^  logic \[NUM_PORTS-1:0\] continuing;$/&\n  logic [NUM_PORTS-1:0] ready_late;\n  logic [NUM_PORTS-1:0] ready_later;\n  logic [NUM_PORTS-1:0] ready_latest;\n  always_ff @(posedge clk) begin\n    ready_late   <= queue_ready;\n    ready_later  <= ready_late;\n    ready_latest <= ready_later;\n  end/
s/starting\[port\]   = !busy\[port\] \&\& frames_waiting\[port\]/starting[port]   = !busy[port] \&\& frames_waiting[port] \&\& ready_latest[port]/
EOF
plant priority_reversed rtl/core/egress_queues.sv \
  "if (count\[level\] != 0) top = 2'(level);" "if (count[3 - level] != 0) top = 2'(3 - level);" mix
# A queue that has just become non-empty enters the top choice two cycles
# late. The registered descriptor address and the snapshot then agree, so
# the queues' own dequeue check does not fire, and only a link at P - 2
# shows the fault.
plant_script top_level_late rtl/core/egress_queues.sv window <<'EOF'
s/^    logic \[1:0\]                                top;$/&\n    logic [NUM_PRIORITIES-1:0]                 level_seen;\n    logic [NUM_PRIORITIES-1:0]                 level_seen_later;/
s/if (count\[level\] != 0) top = 2'(level);/if (count[level] != 0 \&\& level_seen_later[level]) top = 2'(level);/
s/^      top_priority\[port\] <= top;$/&\n      level_seen_later <= level_seen;\n      for (int level = 0; level < NUM_PRIORITIES; level++) level_seen[level] <= count[level] != 0;/
EOF

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
