#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../../.."
build=build/mac
mkdir -p "$build"

rtl="rtl/switch_pkg.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv rtl/lib/reset_copy.sv rtl/lib/ram_1r1w_dual_clock.sv
     rtl/lib/fifo_reset.sv rtl/lib/sync_bit_clear.sv rtl/lib/reset_sync_clocked.sv rtl/mac/rgmii_rx.sv rtl/mac/rgmii_tx.sv rtl/mac/rx_mac.sv rtl/mac/rx_fifo.sv rtl/mac/rx_port.sv
     rtl/mac/tx_fifo.sv rtl/mac/tx_mac.sv rtl/mac/tx_port.sv rtl/top/clock_reset.sv"
models="sim/ecp5/DELAYG.sv sim/ecp5/IDDRX1F.sv sim/ecp5/ODDRX1F.sv sim/ecp5/EHXPLLL.sv sim/ecp5/DCCA.sv"

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done

# run_one NAME TEST SOURCES: compile and run one testbench, pass only on its PASS line
run_one() {
  local name=$1 test=$2 sources=$3 log=$build/$1.log
  iverilog -g2012 -o "$build/$name.vvp" -s "$test" rtl/switch_pkg.sv "tb/unit/mac/$test.sv" \
    $sources > "$log" 2>&1 || return 1
  timeout 900 vvp -n "$build/$name.vvp" >> "$log" 2>&1 || return 1
  grep -q "^PASS $test" "$log" && ! grep -qE "^(FAIL|ERROR)" "$log"
}

passed=0
failed=0
tests="tb_rx_port tb_tx_port tb_clock_reset"

if [ "${1:-}" != "--mutants" ]; then
  for test in $tests; do
    if run_one "$test" "$test" "${rtl/rtl\/switch_pkg.sv/} $models"; then
      passed=$((passed + 1)); echo "PASS $test"
    else
      failed=$((failed + 1)); echo "FAIL $test (log in $build/$test.log)"
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

# MUTANTS
# Each line plants one fault in a copy of a file. The test must fail on it.
# name | test | file | sed expression
# Not listed because it is equivalent: the write stage kept through the core reset
# (s/if (core_reset_copy) staged_enable <= 1'b0;/if (1'b0) staged_enable <= 1'b0;/ in
# rtl/mac/tx_port.sv). The reset copy clears open at once through the FIFO reset, so
# the gate by open empties the stage in every cycle in which the reset would.
mutants="
gray_jump|tb_rx_port|rtl/mac/rx_fifo.sv|s/published_pointer <= published_pointer + 1'b1;/published_pointer <= commit_pointer;/; s/published_gray    <= to_gray(published_pointer + 1'b1);/published_gray    <= to_gray(commit_pointer);/
runt_published|tb_rx_port|rtl/mac/rx_mac.sv|s/near_minimum <= frame_bytes == LENGTH_BITS'(MIN_FRAME_BYTES - 2);/near_minimum <= frame_bytes == LENGTH_BITS'(30);/
crc_residue|tb_rx_port|rtl/mac/rx_mac.sv|s/32'hDEBB20E3/32'hC704DD7B/
no_reserve|tb_rx_port|rtl/mac/rx_fifo.sv|s/fill_level > POINTER_BITS'(DEPTH - 2)/fill_level > POINTER_BITS'(DEPTH - 1)/
discard_not_counted|tb_rx_port|rtl/mac/rx_mac.sv|s/count_event <= {sfd_refused || closed_under_frame,/count_event <= {closed_under_frame,/
counter_not_gray|tb_rx_port|rtl/mac/rx_mac.sv|s/((count_binary\[counter\] + 1'b1) >> 1)/((count_binary[counter] + 1'b1) >> 2)/
count_includes_request|tb_rx_port|rtl/mac/rx_fifo.sv|s/write_pointer_seen - read_pointer : '0;/write_pointer_seen - read_pointer + 1'b1 : '0;/
closed_read_ends_frame|tb_rx_port|rtl/mac/rx_fifo.sv|s/read_accepted ? ram_word\[35:34\] : WORD_DATA/ram_word[35:34]/
short_gap|tb_tx_port|rtl/mac/tx_mac.sv|s/GAP_BYTES - 1/GAP_BYTES - 2/
early_start|tb_tx_port|rtl/mac/tx_mac.sv|s/gap_done \&\& fifo_next_valid;/gap_done;/
no_error_flag|tb_tx_port|rtl/mac/tx_mac.sv|s/tx_er       <= head_error;/tx_er       <= 1'b0;/
head_skips_entry|tb_tx_port|rtl/mac/tx_fifo.sv|s/filled_after_pop ? read_address_plus_two :/filled_after_pop ? read_address_plus_two + 1'b1 :/
last_byte_early|tb_tx_port|rtl/mac/tx_fifo.sv|s/head_last_byte  <= head_bytes_left == 5'd1;/head_last_byte  <= head_bytes_left == 5'd2;/
one_byte_beat_lost|tb_tx_port|rtl/mac/tx_fifo.sv|s/{write_last_offset == '0, /{1'b0, /
shift_on_last_byte|tb_tx_port|rtl/mac/tx_fifo.sv|s/data_shift <= !load_empty \&\& pop_rule_next\[1\] \&\& !last_byte_next;/data_shift <= !load_empty \&\& pop_rule_next[1];/
error_frame_not_counted|tb_tx_port|rtl/mac/tx_mac.sv|s/(frame_done \&\& (frame_error || head_error))/(frame_done \&\& head_error)/
reset_cut_not_counted|tb_tx_port|rtl/mac/tx_mac.sv|s/count_event <= {frame_failed_held || (reset \&\& frame_open_held), /count_event <= {frame_failed_held, /
octets_skip_error_byte|tb_tx_port|rtl/mac/tx_mac.sv|s/octet_held        <= state\[DATA\] \&\& !several;/octet_held        <= state[DATA] \&\& !several \&\& beat_valid;/
stage_enable_bypassed|tb_tx_port|rtl/mac/tx_port.sv|s/(staged_enable),/(write_enable),/
stage_data_bypassed|tb_tx_port|rtl/mac/tx_port.sv|s/(staged_data),/(write_data),/
stage_flags_bypassed|tb_tx_port|rtl/mac/tx_port.sv|s/(staged_beat),/(write_beat),/
layout_from_bus|tb_tx_port|rtl/mac/tx_port.sv|s/staged_beat\./write_beat./g
stage_ignores_open|tb_tx_port|rtl/mac/tx_port.sv|s/staged_enable <= write_enable \&\& open;/staged_enable <= write_enable;/
stage_loads_every_cycle|tb_tx_port|rtl/mac/tx_port.sv|s/if (write_enable) begin/if (1'b1) begin/
closed_fifo_written|tb_tx_port|rtl/mac/tx_fifo.sv|s/write_enable \&\& write_open \&\& fill_level/write_enable \&\& fill_level/
write_open_not_reset|tb_tx_port|rtl/lib/fifo_reset.sv|s/\.clear    (write_reset),/.clear    (1'b0),/
reader_reset_at_once|tb_tx_port|rtl/mac/tx_fifo.sv|s/\.READ_AFTER_WRITE_CLOSE (1'b1)/.READ_AFTER_WRITE_CLOSE (1'b0)/
filtered_lock_only|tb_clock_reset|rtl/top/clock_reset.sv|s/assign pll_reset_request = pll_hold | !pll_lock;/assign pll_reset_request = pll_hold;/
"

caught=0
missed=0
while IFS='|' read -r name test file expression; do
  [ -z "$name" ] && continue
  mkdir -p "$build/mutants/$name"
  copy=$build/mutants/$name/$(basename "$file")
  sed "$expression" "$file" > "$copy"
  if cmp -s "$file" "$copy"; then
    missed=$((missed + 1)); echo "MISSED $name (expression changed nothing)"; continue
  fi
  sources=$(echo "$rtl $models" | sed "s#$file#$copy#; s#rtl/switch_pkg.sv##")
  if run_one "mutant_$name" "$test" "$sources"; then
    missed=$((missed + 1)); echo "MISSED $name ($test still passes)"
  else
    caught=$((caught + 1)); echo "CAUGHT $name"
  fi
done <<< "$mutants"
echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ]
