#!/bin/sh
# ----------------------------------------------------------------------------
# ring_mutants.sh: ring benches against deliberately broken RTL copies
# ----------------------------------------------------------------------------

root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/ring/mutants"
status=0
mkdir -p "$work"

# mutant NAME FILE FROM TO: replaces the literal text FROM by TO in a copy.
# Names given on the command line select mutants.
selected="$*"

mutant() {
  name=$1
  file=$2
  case " ${selected:-$name} " in
    *" $name "*) ;;
    *) return ;;
  esac
  rm -rf "$work/rtl"
  cp -r "$root/rtl" "$work/rtl"
  FROM=$3 TO=$4 perl -0pi -e 's/\Q$ENV{FROM}\E/$ENV{TO}/' "$work/rtl/$file"
  if cmp -s "$root/rtl/$file" "$work/rtl/$file"; then
    echo "$name: mutation not applied"
    status=1
    return
  fi
  rm -f "$work"/*/run.log
  if RTL="$work/rtl" WORK="$work" "$root/tests/units/ring_run.sh" > "$work/$name.log" 2>&1; then
    echo "$name: not caught"
    status=1
  elif grep -q '^%Error' "$work/$name.log"; then
    echo "$name: does not build"
    status=1
  else
    checks=$(cat "$work"/*/run.log | grep -o 'ERROR \[[a-z_]*\]' | sort -u | sed 's/ERROR //' | tr '\n' ' ')
    echo "$name: caught by $checks"
  fi
}

# Frames
mutant hop_not_decremented sccc_ring_node.sv \
  "out_byte = ring_in_data - 8'd1;" "out_byte = ring_in_data;"
mutant done_bit_missing sccc_ring_node.sv \
  "out_byte = 8'h80;" "out_byte = 8'h00;"
mutant done_frame_decremented sccc_ring_node.sv \
  "position == 2'd0 && !ring_in_data[7]) begin" "position == 2'd0) begin"
mutant every_node_addressed sccc_ring_node.sv \
  "addressed <= ring_in_data == 8'h00;" "addressed <= !ring_in_data[7];"
mutant read_reply_missing sccc_ring_node.sv \
  "end else if (frame_read && read_hit) begin" "end else if (1'b0) begin"
mutant unmapped_read_answered sccc_ring_node.sv \
  "default:        read_hit = 1'b0;" "default:        read_value = 8'h00;"
mutant unused_bits_set sccc_ring_node.sv \
  "    read_value = 8'h00;
    read_hit" "    read_value = 8'hF0;
    read_hit"
mutant table_write_lost sccc_ring_node.sv \
  "shadow_table[CORR_BITS*n +: CORR_BITS] <= ring_in_data[CORR_BITS-1:0];" \
  "shadow_table[CORR_BITS*n +: CORR_BITS] <= shadow_table[CORR_BITS*n +: CORR_BITS];"
mutant read_only_write_taken sccc_ring_node.sv \
  "if (address == ADDR_SCALE) begin" "if (address[3:0] == ADDR_SCALE[3:0]) begin"
mutant cut_frame_kept sccc_ring_node.sv \
  "if (!ring_rst_n || !ring_in_valid || position == 2'd2) begin" \
  "if (!ring_rst_n || position == 2'd2) begin"
mutant first_beat_dropped sccc_ring_node.sv \
  "ring_out_valid <= ring_in_valid;" "ring_out_valid <= ring_in_valid && position != 2'd0;"
mutant beats_in_reset sccc_ring_node.sv \
  "ring_out_valid <= 1'b0;" "ring_out_valid <= ring_in_valid;"
mutant first_cycle_lost sccc_ring_node.sv \
  "ring_out_valid <= ring_in_valid;" "ring_out_valid <= ring_in_valid && !reset_stage[0];"

# Commit, offer and status
mutant reject_not_flagged sccc_ring_node.sv \
  "rejected <= 1'b1;" "rejected <= 1'b0;"
mutant reject_cleared_by_bit0 sccc_ring_node.sv \
  "ring_in_data[STATUS_REJECTED]" "ring_in_data[0]"
mutant commit_while_outstanding sccc_ring_node.sv \
  "assign commit_taken = commit && !outstanding;" "assign commit_taken = commit;"
mutant no_reoffer_after_core_reset sccc_ring_node.sv \
  "(offer_due || !loaded_sync)" "offer_due"
mutant no_offer_after_ring_reset sccc_ring_node.sv \
  "offer_due <= 1'b1;" "offer_due <= 1'b0;"
mutant committed_reset_first_cycle sccc_ring_node.sv \
  "if (reset_stage[1]) begin" "if (1'b1) begin"
mutant committed_follows_shadow sccc_ring_node.sv \
  "end else if (commit_taken) begin" "end else if (commit_taken || frame_write) begin"
mutant loaded_ignores_pending sccc_ring_node.sv \
  "loaded_sync && !pending" "loaded_sync"
mutant offer_ignores_ack sccc_ring_node.sv \
  "assign outstanding  = offer || ack_sync;" "assign outstanding  = offer;"
mutant committed_scale_reset_zero sccc_ring_node.sv \
  "committed_scale <= DEFAULT_SCALE;" "committed_scale <= 5'd0;"
mutant bursts_sync_narrow sccc_ring_node.sv \
  "sccc_sync #(.WIDTH(8)) u_bursts_sync" "sccc_sync #(.WIDTH(7)) u_bursts_sync"
mutant malformed_sync_narrow sccc_ring_node.sv \
  "sccc_sync #(.WIDTH(8)) u_malformed_sync" "sccc_sync #(.WIDTH(7)) u_malformed_sync"

# Core side
mutant take_without_offer sccc_config_capture.sv \
  "assign take = (burst_start || idle) && offer_sync && !ack;" \
  "assign take = (burst_start || idle) && !ack;"
mutant take_without_burst_start sccc_config_capture.sv \
  "assign take = (burst_start || idle) && offer_sync && !ack;" "assign take = offer_sync && !ack;"
mutant take_only_at_burst_start sccc_config_capture.sv \
  "assign take = (burst_start || idle) && offer_sync && !ack;" \
  "assign take = burst_start && offer_sync && !ack;"
mutant scale_taken_late sccc_config_capture.sv \
  "      active_scale <= committed_scale;
      ack          <= 1'b1;" "      ack          <= 1'b1;"
mutant loaded_kept_in_reset sccc_config_capture.sv \
  "loaded       <= 1'b0;" "loaded       <= loaded;"
mutant active_kept_in_reset sccc_config_capture.sv \
  "active_table <= DEFAULT_TABLE;" "active_table <= active_table;"
mutant counters_binary sccc_status_counters.sv \
  "return binary ^ (binary >> 1);" "return binary;"
mutant counters_kept_in_reset sccc_status_counters.sv \
  "bursts_gray    <= '0;" "bursts_gray    <= bursts_gray;"

# Cells
mutant sync_one_stage sccc_sync.sv \
  "second_stage <= first_stage;" "second_stage <= data_in;"
mutant reset_in_shift sccc_reset_sync.sv \
  "!rst_n_sync && !scan_en" "!rst_n_sync"
mutant gate_latch_transparent cells/ICGx1_ASAP7_75t_R.sv \
  "if (!CLK) begin" "if (1'b1) begin"
mutant gate_test_enable_ignored cells/ICGx1_ASAP7_75t_R.sv \
  "enable_latch = ENA || SE;" "enable_latch = ENA;"

exit $status
