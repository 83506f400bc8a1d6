#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/../.."

# LEVELS
# ace keeps the work folder it had before ace2 existed.
DESIGN=${DESIGN:-ace}
case $DESIGN in
  ace) description=design.json work=build/random_init ;;
  ace2) description=designs/ace2.json work=${BUILD:-build/ace2}/random_init ;;
  *) echo "unknown design '$DESIGN', expected ace or ace2"; echo "0 passed, 1 failed"; exit 1 ;;
esac
if [ ! -f $description ]; then
  echo "$description does not exist"
  echo "0 passed, 1 failed"
  exit 1
fi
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

rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $description) || exit 1
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
  $description)
if [ ${#runs[@]} -eq 0 ]; then
  echo "no plusargs in $description"
  echo "0 passed, 1 failed"
  exit 1
fi

# DEFINES
# Verilator builds the RTL and the bench in one run, so the defines of both go on one command line.
defines=$(python3 - $description <<'PYTHON'
import json, re, sys
description = json.load(open(sys.argv[1]))
merged = {}
for group in (description.get("defines", {}), description.get("bench", {}).get("defines", {})):
    if not isinstance(group, dict):
        sys.exit("defines must be an object, not %r" % (group,))
    for name, value in group.items():
        if not re.fullmatch(r"[A-Za-z_]\w*", name) or isinstance(value, bool) or not isinstance(value, (int, str)) \
                or not re.fullmatch(r"[\w.]+", str(value)):
            sys.exit("define %s has no usable value %r" % (name, value))
        if merged.get(name, value) != value:
            sys.exit("define %s is %r for the RTL and %r for the bench" % (name, merged[name], value))
        merged[name] = value
print(" ".join("-D%s=%s" % (name, value) for name, value in merged.items()))
PYTHON
) || { echo "$description: no usable defines"; echo "0 passed, 1 failed"; exit 1; }
lanes=1
[[ $defines =~ -DACE_LANES=([0-9]+) ]] && lanes=${BASH_REMATCH[1]}

passed=0
failed=0

# BUILD
# Builds the sign-off bench in the given folder, with the packer source given.
build_bench() {
  local dir=$1 packer=$2
  rm -rf $dir/obj
  if ! verilator --binary --timing --timescale 1ns/1ps -j ${THREADS:-4} -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique $defines --top-module ace_tb -Mdir $dir/obj \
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
# Two broken packers, each run from both random starts on one test:
# - overflow: a stall request that never rises, which overfills the queue after reset. pending_stall holds the drain
#   while a flush waits, so the queue overfills from every start, and both runs must stop on a packer check. (Until
#   run r28 the one-lane level ran stall_words here, which leaves the six-record queue short of overflow from random
#   starts 2 and 3: its coded lengths follow the random start values of the level memories.)
# - ungated: the checks as they were before they waited for rst. This copy can only trip in the two or three edges
#   before the synchronized rst first rises, on flop values that the random start gives, so whether a start trips it
#   is decided by that start alone. The check of the random-start runs fails on this copy if one of its runs stops,
#   and that is what is required; the number of starts that stop is printed. On ace, start 2 leaves every packer
#   check true before reset (starts 1 and 6 of 1 to 8 trip it, run r28), so the gating is exercised by start 1 only.
if [ "${1:-}" = --selftest ]; then
  status=0
  for variant in overflow ungated; do
    dir=$work/selftest_$variant
    mkdir -p $dir
    rm -f $dir/start*.log
    case $variant in
      ungated)
        pattern='s/^    if (reset_seen & ~rst) begin$/    if (~rst) begin/'
        tests=("+test=ctrl_order")
        required=1 ;;
      overflow)
        pattern="s/^  assign stall_request = .*;$/  assign stall_request = 1'b0;/"
        tests=("+test=pending_stall")
        required=2 ;;
    esac
    sed "$pattern" rtl/ace_packer.sv > $dir/ace_packer.sv
    if cmp -s rtl/ace_packer.sv $dir/ace_packer.sv; then
      echo "FAIL $variant: line to change not found in rtl/ace_packer.sv"
      status=1
      continue
    fi
    build_bench $dir $dir/ace_packer.sv || { echo "FAIL $variant: bench not built"; status=1; continue; }
    run_bench $dir "${tests[@]}"
    stopped=$(grep -l 'ace_packer.sv:[0-9]*: Assertion failed' $dir/start*.log | wc -l)
    if [ $stopped -ge $required ]; then
      echo "$variant: $stopped of 2 runs stopped on a packer check, at least $required required: caught"
    else
      echo "FAIL $variant: $stopped of 2 runs stopped on a packer check, at least $required required"
      status=1
    fi
  done
  [ $status -eq 0 ] && echo "selftest: both broken packers caught" || echo "selftest: FAIL"
  exit $status
fi

build_bench $work rtl/ace_packer.sv || { echo "0 passed, 1 failed"; exit 1; }
total_start=$(date +%s.%N)
run_bench $work "${runs[@]}"
printf "total %.2f s\n" $(echo "$(date +%s.%N) - $total_start" | bc)
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
