#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/../.."

selftest=0
if [ "$1" = "--selftest" ]; then
  selftest=1
fi

build=build/coded_rate
mkdir -p $build

# Clock gate cell model for simulation
cat > $build/icg_cell.v <<'VERILOG'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
VERILOG

# Two-lane build of the sign-off bench with the probe bound into each lane. Both
# levels have the same file list.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/ace2.json"))["files"]))')
if [ $? -ne 0 ] || [ -z "$rtl" ]; then
  echo "no file list in designs/ace2.json"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build without optimization. The bench's timed tasks land in one 4 MB file
# that takes minutes at -O1 and under a minute at -O0, and the run is short.
rm -rf $build/obj
if ! verilator --binary --timing --timescale 1ns/1ps -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style -DACE_LANES=2 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module ace_tb -Mdir $build/obj \
    $rtl tb/macros/*.v $build/icg_cell.v tb/ace_tb.sv tests/coded_rate/ace_coded_probe.sv > $build/build.log 2>&1; then
  tail -20 $build/build.log
  echo "0 passed, 1 failed"
  exit 1
fi

# MEASUREMENT
# The window runs from the first byte coded on either lane to the last byte
# coded on either lane, the bench's own first-to-last rule moved from s_axis to
# the coders, so the only change is the bytes that were still buffered.
period=1.111
minimum_mbps=1800

measure() {
  local name=$1
  shift
  log=$build/$name.log
  bench_ok=1
  probe_ok=1
  rate_ok=0

  timeout 60 $build/obj/Vace_tb "$@" +period_ns=$period > $log 2>&1
  status=$?
  last_line=$(grep -v '^- \|^CODED ' $log | tail -1)
  if [ $status -ne 0 ] || [ "$last_line" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' $log; then
    bench_ok=0
    echo "$name: bench did not pass (exit $status)"
    grep -v '^- \|^CODED ' $log | tail -4 | sed 's/^/    /'
  fi

  grep '^CODED ' $log | sed 's/^/    /'
  window=$(awk -v period=$period '
    /^CODED / {
      lanes++
      if (NF != 8 || $3 != "first" || $5 != "last" || $7 != "bytes" ||
          $4 !~ /^[0-9]+$/ || $6 !~ /^[0-9]+$/ || $8 !~ /^[0-9]+$/ || $8 == 0)
        bad = 1
      if (lanes == 1 || $4 < first) first = $4
      if (lanes == 1 || $6 > last) last = $6
      bytes += $8
    }
    END {
      if (lanes != 2 || bad)
        exit 1
      cycles = last - first + 1
      printf "%d %d %d %d %.1f\n", first, last, cycles, bytes, 1000 * bytes / (cycles * period)
    }' $log)
  if [ $? -ne 0 ] || [ -z "$window" ]; then
    probe_ok=0
    echo "$name: probe lines missing or unparsable"
    return
  fi
  read first last cycles bytes coded_mbps <<< "$window"

  bench_mbps=$(awk '$1 == "FIGURE" && $2 == "throughput_mbps" { print $3 }' $log)
  if [ -n "$bench_mbps" ]; then
    difference=$(echo "scale=4; 100 * ($bench_mbps - $coded_mbps) / $coded_mbps" | bc)
    printf "%s: throughput_mbps %s  coded_mbps %s  bench over coded %+.3f %%\n" \
      $name $bench_mbps $coded_mbps $difference
  else
    printf "%s: throughput_mbps none  coded_mbps %s\n" $name $coded_mbps
  fi
  printf "%s: %d bytes in %d cycles, window cycles %d to %d, period %s ns\n" \
    $name $bytes $cycles $first $last $period

  # Compare unrounded, so 1799.96 cannot pass as 1800.0
  if [ "$(echo "1000 * $bytes >= $minimum_mbps * $cycles * $period" | bc)" = 1 ]; then
    rate_ok=1
    echo "$name: pass  coded rate $coded_mbps MB/s, at least $minimum_mbps MB/s"
  else
    echo "$name: FAIL  coded rate $coded_mbps MB/s, below $minimum_mbps MB/s"
  fi
}

# OWN RATE BENCH
# The rate bench holds s_axis_tvalid and m_axis_tready high from the first beat
# to the last, so every lane must code a byte in every cycle of its window at
# the coders. A lost cycle is one of the window without a coded byte.
build_rate_bench() {
  local level=$1
  local feed=${2:-rtl/ace_feed.sv}
  local defines=
  if [ $level = ace2 ]; then
    defines=-DACE_LANES=2
  fi
  rm -rf $build/$level
  verilator --binary --timing -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style $defines --top-module ace_rate_tb \
    -Mdir $build/$level ${rtl/rtl\/ace_feed.sv/$feed} tb/macros/*.v $build/icg_cell.v \
    tests/coded_rate/ace_rate_tb.sv tests/coded_rate/ace_coded_probe.sv > $build/$level.build.log 2>&1
}

rate_run() {
  local level=$1
  local name=$2
  shift 2
  local log=$build/$level.$name.log
  local lanes=1
  if [ $level = ace2 ]; then
    lanes=2
  fi
  bench_ok=1
  lost_total=-1

  timeout 120 $build/$level/Vace_rate_tb "$@" +period_ns=$period > $log 2>&1
  local status=$?
  if [ $status -ne 0 ] || [ "$(grep -v '^- \|^CODED ' $log | tail -1)" != "BENCH PASS" ] || \
      grep -q 'BENCH FAIL\|%Error\|Assertion failed' $log; then
    bench_ok=0
    echo "$level $name: bench did not pass (exit $status)"
    grep -v '^- \|^CODED ' $log | tail -4 | sed 's/^/    /'
    return
  fi

  # CODED lines name the lane by its instance, CASE lines give the bytes sent.
  local result
  result=$(awk -v period=$period -v lanes=$lanes -v run="$level $name" '
    /^CASE lane / { sent[$3] = $7 }
    /^CODED / {
      if (NF != 8 || $3 != "first" || $5 != "last" || $7 != "bytes") bad = 1
      lane = $2 ~ /u_lane1\./ ? 1 : 0
      seen[lane]++
      first[lane] = $4; last[lane] = $6; coded[lane] = $8
    }
    END {
      for (lane = 0; lane < lanes; lane++) {
        if (seen[lane] != 1 || !(lane in sent) || coded[lane] == 0) { bad = 1; continue }
        cycles = last[lane] - first[lane] + 1
        lost = cycles - coded[lane]
        printf "%s lane %d: %d bytes in %d cycles at the coders, %d lost, %.1f MB/s\n", run, lane,
          coded[lane], cycles, lost, 1000 * coded[lane] / (cycles * period)
        if (coded[lane] != sent[lane]) {
          printf "%s lane %d: %d bytes sent, %d coded\n", run, lane, sent[lane], coded[lane]
          bad = 1
        }
        total += lost
      }
      if (bad) exit 1
      printf "TOTAL %d\n", total
    }' $log)
  if [ $? -ne 0 ]; then
    echo "$result" | grep -v '^TOTAL '
    echo "$level $name: probe lines missing or unparsable"
    bench_ok=0
    return
  fi
  echo "$result" | grep -v '^TOTAL '
  lost_total=$(echo "$result" | awk '/^TOTAL / { print $2 }')
}

# SELF-TEST
# Most of the rates run codes on one lane at a time, first from the
# block-serial source and last with back-to-back blocks on lane 0, so its
# window must fall below the threshold. Only a clean run whose rate check
# fails counts, so that a broken bench or probe cannot pass for a slow coder.
#
# The rate bench sends blocks with TLAST on a data beat, one kept byte per
# beat, with an idle cycle after every 1,000 beats, so its lost-cycle check
# must count exactly those gaps.
#
# A feed that never merges a TKEEP = 0 TLAST beat with the byte before it
# loses a cycle in every block, and the rate bench must then fail on its own
# port count (+max_lost=0), while the probe counts one lost cycle per block.
if [ $selftest = 1 ]; then
  passed=0
  failed=0
  measure rates +test=rates
  if [ $bench_ok = 1 ] && [ $probe_ok = 1 ] && [ $rate_ok = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  if build_rate_bench ace; then
    rate_run ace gaps +case=tlast_on_data +beat_bytes=1 +gap_every=1000
    echo "ace gaps: $lost_total cycles lost for 36 gaps"
    if [ $bench_ok = 1 ] && [ $lost_total -eq 36 ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  else
    tail -20 $build/ace.build.log
    failed=$((failed + 1))
  fi

  mkdir -p $build/no_merge
  sed 's/& *fifo_last\[next_pointer\] *;/\& 1'"'"'b0;/' rtl/ace_feed.sv > $build/no_merge/ace_feed.sv
  if cmp -s rtl/ace_feed.sv $build/no_merge/ace_feed.sv; then
    echo "no_merge: no 'fifo_last[next_pointer];' term to remove in rtl/ace_feed.sv"
    failed=$((failed + 1))
  elif build_rate_bench ace $build/no_merge/ace_feed.sv; then
    log=$build/ace.no_merge.log
    timeout 120 $build/ace/Vace_rate_tb +case=tlast_empty_uniform +max_lost=0 +period_ns=$period > $log 2>&1
    grep '^\[[0-9]*\] \|^LOST \|^BENCH ' $log | sed 's/^/    /'
    blocks=$(sed -n 's/^CASE lane 0 blocks \([0-9]*\) .*/\1/p' $log)
    probe_lost=$(awk '/^CODED / { print $6 - $4 + 1 - $8 }' $log)
    # The last block's TKEEP = 0 beat falls after the last coded byte.
    if grep -q '^\[[0-9]*\] lane 0: [0-9]* cycles lost at the port, at most 0 allowed$' $log && \
        grep -q '^BENCH FAIL$' $log && ! grep -q '^BENCH PASS$' $log && [ -n "$blocks" ] && \
        [ "$probe_lost" = $((blocks - 1)) ]; then
      echo "no_merge: the bench fails on its port count, the probe counts $probe_lost lost cycles in $blocks blocks"
      passed=$((passed + 1))
    else
      echo "no_merge: not caught by the bench, or ${probe_lost:-no} lost cycles at the probe in ${blocks:-no} blocks"
      failed=$((failed + 1))
    fi
  else
    tail -20 $build/ace.build.log
    failed=$((failed + 1))
  fi

  if [ $failed -eq 0 ]; then
    echo "SELFTEST PASSED"
  else
    echo "SELFTEST FAILED"
  fi
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# WORKLOAD
passed=0
failed=0
measure workload +test=workload

for check in bench_ok probe_ok rate_ok; do
  if [ ${!check} = 1 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# Every byte taken on s_axis must reach a coder, and no byteless token may count.
accepted=$(sed -n 's/^\[[0-9]*\] workload: \([0-9]*\) bytes in [0-9]* cycles$/\1/p' $log)
if [ $probe_ok = 1 ] && [ -n "$accepted" ] && [ "$accepted" = "$bytes" ]; then
  echo "workload: pass  $bytes bytes coded, $accepted bytes accepted"
  passed=$((passed + 1))
else
  echo "workload: FAIL  ${bytes:-no} bytes coded, ${accepted:-no} bytes accepted"
  failed=$((failed + 1))
fi

# LISTED MISSES
# A tb/pending row keyed coded_rate names the runs that may still lose cycles,
# as LEVEL:CASE words. Such a run that loses cycles is a miss, and one that
# loses none fails, so that the row is brought up to date.
if [ ! -f tb/pending ]; then
  echo "no tb/pending"
  failed=$((failed + 1))
fi
misses=$(awk '$1 == "coded_rate" { for (i = 2; i <= NF; i++) { word = $i; sub(/[,;.]$/, "", word)
  if (word ~ /^ace2?:[a-z0-9_]+$/) print word } }' tb/pending 2>/dev/null)
missed=0
ran=

# RATE CASES
# A head block, then random blocks. The bit stays 1 at levels 1 and 2 of
# lowercase letters and DNA bases and at every level of 0xFF bytes, so each
# such level would hold its substream (up to 359 bytes) until the flush if its
# settled interval did not release the bytes at once. The straddle block keeps
# every level's interval across the carry boundary, where no byte can leave
# early. Periodic blocks (float32 1.0, one RGB colour, 0x00 and 0xFF
# alternating, UTF-16 letters) hold some levels there for the whole block,
# with runs of up to 6,108 bytes. tb/pending lists these runs. Blocks closed by a TKEEP = 0 beat with TLAST,
# after full beats, after single 8-byte beats, after beats of one kept byte on
# average, and after a 65,536-byte split, where the lane absorbs the beat. The
# same blocks with TLAST on their last data beat show the rate without the
# empty beat. Where every block has one shape, the rate bench also counts lost
# cycles at the port and fails on any (+max_lost=0).
for level in ace ace2; do
  if ! build_rate_bench $level; then
    tail -20 $build/$level.build.log
    echo "$level: rate bench build failed"
    failed=$((failed + 1))
    continue
  fi
  if [ $level = ace ]; then
    runs=("letters_then_random +case=letters_then_random +beat_bytes=1"
          "ones_16k_then_random +case=ones_16k_then_random +beat_bytes=1"
          "ones_64k_then_random +case=ones_64k_then_random +beat_bytes=1"
          "dna_then_random +case=dna_then_random +beat_bytes=1"
          "straddle_then_random +case=straddle_then_random +beat_bytes=1"
          "float32_then_random +case=float32_then_random +beat_bytes=1"
          "rgb_then_random +case=rgb_then_random +beat_bytes=1"
          "alternating_then_random +case=alternating_then_random +beat_bytes=1"
          "utf16_then_random +case=utf16_then_random +beat_bytes=1"
          "tlast_on_data +case=tlast_on_data"
          "tlast_empty +case=tlast_empty"
          "tlast_empty_short +case=tlast_empty_short +max_lost=0"
          "tlast_empty_uniform +case=tlast_empty_uniform +max_lost=0"
          "tlast_empty_sparse +case=tlast_empty_sparse"
          "tlast_absorbed +case=tlast_absorbed")
  else
    runs=("letters_then_random +case=letters_then_random +beat_bytes=2"
          "ones_16k_then_random +case=ones_16k_then_random +beat_bytes=2"
          "ones_64k_then_random +case=ones_64k_then_random +beat_bytes=2"
          "dna_then_random +case=dna_then_random +beat_bytes=2"
          "straddle_then_random +case=straddle_then_random +beat_bytes=2"
          "float32_then_random +case=float32_then_random +beat_bytes=2"
          "rgb_then_random +case=rgb_then_random +beat_bytes=2"
          "alternating_then_random +case=alternating_then_random +beat_bytes=2"
          "utf16_then_random +case=utf16_then_random +beat_bytes=2"
          "tlast_empty_lanes2 +case=tlast_empty_lanes2"
          "tlast_empty_uniform +case=tlast_empty_uniform +max_lost=0"
          "tlast_absorbed +case=tlast_absorbed")
  fi
  for run in "${runs[@]}"; do
    read name arguments <<< "$run"
    ran="$ran $level:$name"
    listed=0
    if [[ " $(echo $misses) " == *" $level:$name "* ]]; then
      listed=1
    fi
    rate_run $level $name $arguments
    lost_words="$lost_total lost $([ $lost_total -eq 1 ] && echo cycle || echo cycles)"
    if [ $bench_ok = 0 ]; then
      echo "$level $name: FAIL  no rate measured"
      failed=$((failed + 1))
    elif [ $lost_total -eq 0 ] && [ $listed = 1 ]; then
      echo "$level $name: FAIL  no cycle lost, but tb/pending lists it as a miss"
      failed=$((failed + 1))
    elif [ $lost_total -eq 0 ]; then
      echo "$level $name: pass  no cycle lost"
      passed=$((passed + 1))
    elif [ $listed = 1 ]; then
      echo "$level $name: MISS  $lost_words, listed in tb/pending"
      missed=$((missed + 1))
    else
      echo "$level $name: FAIL  $lost_words"
      failed=$((failed + 1))
    fi
  done
done

for word in $misses; do
  if [[ " $ran " != *" $word "* ]]; then
    echo "$word: FAIL  listed in tb/pending, but no such run"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed, $missed listed misses"
[ $failed -eq 0 ]
