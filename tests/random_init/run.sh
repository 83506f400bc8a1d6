#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/../.."

work=build/random_init
mkdir -p $work

# Clock gate cell model for simulation
cat > $work/icg_cell.v <<'VERILOG'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
VERILOG

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no plusargs in design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# BUILD
# Builds the sign-off bench in the given folder, with the packer source given.
build_bench() {
  local dir=$1 packer=$2
  rm -rf $dir/obj
  if ! verilator --binary --timing --timescale 1ns/1ps -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module ace_tb -Mdir $dir/obj \
      ${rtl/rtl\/ace_packer.sv/$packer} tb/macros/*.v $work/icg_cell.v tb/ace_tb.sv > $dir/build.log 2>&1; then
    tail -20 $dir/build.log
    echo "build failed, see $dir/build.log"
    return 1
  fi
}

# RUNS
# Every flop, memory word and bench variable starts at a random value.
run_bench() {
  local dir=$1 seed run args name log start seconds last result
  shift
  for seed in 1 2; do
    for run in "$@"; do
      args="+verilator+rand+reset+2 +verilator+seed+$seed $run"
      name=start$seed,$(echo "$run" | sed 's/+//g; s/ /,/g')
      log=$dir/$name.log
      start=$(date +%s.%N)
      timeout 120 $dir/obj/Vace_tb $args +period_ns=1.111 > $log 2>&1
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      last=$(grep -v '^- ' $log | tail -1)
      if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $log; then
        result=pass
        passed=$((passed + 1))
      else
        result=FAIL
        failed=$((failed + 1))
      fi
      printf "%-32s %-5s %6.2f s\n" "$name" $result $seconds
      if [ $result = FAIL ]; then
        grep -v '^- ' $log | tail -4 | sed 's/^/    /'
      fi
    done
  done
}

# SELF-TEST
# Two broken packers, each of which must stop every run it is given on a
# packer check: the checks as they were before they waited for rst, and a
# stall request that never rises, which overfills the queue after reset.
if [ "${1:-}" = --selftest ]; then
  caught=0
  total=0
  for variant in ungated overflow; do
    dir=$work/selftest_$variant
    mkdir -p $dir
    case $variant in
      ungated)
        pattern='s/^    if (reset_seen & ~rst) begin$/    if (~rst) begin/'
        tests=("+test=ctrl_order") ;;
      overflow)
        pattern="s/^  assign stall_request = .*;$/  assign stall_request = 1'b0;/"
        tests=("+test=stall_words") ;;
    esac
    sed "$pattern" rtl/ace_packer.sv > $dir/ace_packer.sv
    total=$((total + 2))
    if cmp -s rtl/ace_packer.sv $dir/ace_packer.sv; then
      echo "FAIL $variant: line to change not found in rtl/ace_packer.sv"
      continue
    fi
    build_bench $dir $dir/ace_packer.sv || continue
    run_bench $dir "${tests[@]}"
    stopped=$(grep -l 'ace_packer.sv:[0-9]*: Assertion failed' $dir/start*.log | wc -l)
    echo "$variant: $stopped of 2 runs stopped on a packer check"
    caught=$((caught + stopped))
  done
  echo "selftest: $caught of $total runs stopped on a packer check"
  [ $caught -eq $total ]
  exit $?
fi

build_bench $work rtl/ace_packer.sv || { echo "0 passed, 1 failed"; exit 1; }
total_start=$(date +%s.%N)
run_bench $work "${runs[@]}"
printf "total %.2f s\n" $(echo "$(date +%s.%N) - $total_start" | bc)
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
