#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/../.."

selftest=0
if [ "$1" = "--selftest" ]; then
  selftest=1
fi

work=build/queue_records
mkdir -p $work
start=$(date +%s.%N)

finish() {
  printf "total %.2f s\n" $(echo "$(date +%s.%N) - $start" | bc)
  echo "$1 passed, $2 failed"
  [ $2 -eq 0 ]
  exit
}

# CASE
# The bench's random test reads tests/cases/random<seed>.hex from its working folder, so the generated case is
# placed under that name in the run folder and the bench runs there, with its own backpressure phases.
seed=7001
run=$work/run
mkdir -p $run/tests/cases
if ! cc -std=c99 -O2 -Wall -Wextra -Imodel -o $work/gen_records tests/queue_records/gen_records.c model/ace_model.c \
    > $work/gen_records.log 2>&1 || ! $work/gen_records $run/tests/cases/random$seed.hex $work/events.txt \
    >> $work/gen_records.log 2>&1; then
  cat $work/gen_records.log
  echo "case generation failed"
  finish 0 1
fi
sed 's/^/    /' $work/gen_records.log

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

# DESIGN
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/ace2.json"))["files"]))')
if [ $? -ne 0 ] || [ -z "$rtl" ] || [[ " $rtl " != *" rtl/ace_packer.sv "* ]]; then
  echo "no file list with rtl/ace_packer.sv in designs/ace2.json"
  finish 0 1
fi
defines=$(python3 -c '
import json
description = json.load(open("designs/ace2.json"))
merged = dict(description.get("defines", {}))
merged.update(description.get("bench", {}).get("defines", {}))
print(" ".join("-D%s=%s" % item for item in merged.items()))')
if [[ " $defines " != *" -DACE_LANES=2 "* ]]; then
  echo "designs/ace2.json does not set ACE_LANES to 2 (defines '$defines')"
  finish 0 1
fi

# Builds the sign-off bench with the probe in the given folder, with the packer source given. The C++ is built at
# -O0 because the bench's timed tasks take minutes at -O1 and the run lasts seconds.
build_bench() {
  local dir=$1 packer=$2
  rm -rf $dir/obj
  mkdir -p $dir
  if ! verilator --binary --timing --timescale 1ns/1ps -j ${THREADS:-2} -Wno-fatal -Wno-lint -Wno-style $defines \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module ace_tb -Mdir $dir/obj \
      ${rtl/rtl\/ace_packer.sv/$packer} tb/macros/*.v $work/icg_cell.v tb/ace_tb.sv \
      tests/queue_records/ace_records_probe.sv > $dir/build.log 2>&1; then
    tail -20 $dir/build.log
    echo "build failed, see $dir/build.log"
    return 1
  fi
}

# Runs the bench on the case and leaves its log. Returns 0 on a clean pass.
run_bench() {
  local binary=$PWD/$1 log=$2
  shift 2
  (cd $run && timeout 120 $binary +test=random +seed=$seed +period_ns=1.111 "$@") > $log 2>&1
  local status=$?
  local last=$(grep -v '^- \|^RECORDS \|^MUTANT ' $log | tail -1)
  [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $log
}

# SELF-TEST
# Lane 1 substream 2 rewrites the ones bit of every queue entry and the drain's copy of it on every cycle. The
# drain takes the copy when a record's first byte leaves, and most carry runs leave the queue on the edge after
# their push, so the copy is where a wrong ones bit meets the run. The bench must then fail on a byte of that
# substream, while the same build without +mutant passes.
target='ace_tb.dut.g_lane1.u_lane1.g_substream[2].u_packer'
if [ $selftest = 1 ]; then
  passed=0
  failed=0
  mkdir -p $work/mutant
  if ! python3 tests/queue_records/mutate.py --drain rtl/ace_packer.sv $work/mutant/ace_packer.sv 2>&1 | \
      tee $work/mutate.log || ! build_bench $work/mutant $work/mutant/ace_packer.sv; then
    echo "SELFTEST FAILED: no mutant build"
    finish 0 1
  fi

  if run_bench $work/mutant/obj/Vace_tb $work/mutant/unselected.log && ! grep -q '^MUTANT ' $work/mutant/unselected.log
  then
    echo "instrumented copy without +mutant: pass"
    passed=$((passed + 1))
  else
    echo "instrumented copy without +mutant: FAIL"
    grep -v '^- \|^RECORDS ' $work/mutant/unselected.log | tail -4 | sed 's/^/    /'
    failed=$((failed + 1))
  fi

  run_bench $work/mutant/obj/Vace_tb $work/mutant/mutant.log "+mutant=$target"
  status=$?
  grep '^MUTANT \|BENCH FAIL\|BENCH PASS' $work/mutant/mutant.log | sed 's/^/    /'
  grep -B1 'BENCH FAIL' $work/mutant/mutant.log | head -1 | sed 's/^/    /'
  marked=$(grep -c '^MUTANT ' $work/mutant/mutant.log)
  if [ $status -ne 0 ] && [ "$marked" = 1 ] && grep -qF "MUTANT $target " $work/mutant/mutant.log && \
      grep -B1 'BENCH FAIL' $work/mutant/mutant.log | grep -q 'lane 1 level 2 block [0-9]*: byte'; then
    echo "mutant in $target: fails on a byte of lane 1 level 2, as it must"
    passed=$((passed + 1))
  else
    echo "mutant in $target: not caught on lane 1 level 2 ($marked instances marked)"
    failed=$((failed + 1))
  fi

  if [ $failed -eq 0 ]; then
    echo "SELFTEST PASSED"
  else
    echo "SELFTEST FAILED"
  fi
  finish $passed $failed
fi

# RUN
passed=0
failed=0
if ! build_bench $work/clean rtl/ace_packer.sv; then
  finish 0 1
fi
log=$work/clean/sim.log
if run_bench $work/clean/obj/Vace_tb $log; then
  echo "bench on the case: pass, every substream of both lanes equal to the C model"
  passed=$((passed + 1))
else
  echo "bench on the case: FAIL"
  grep -v '^- \|^RECORDS ' $log | tail -4 | sed 's/^/    /'
  failed=$((failed + 1))
fi

# RECORD COUNTS
# Every substream of both lanes must push at least one carry release over a run and one settled release over a run,
# and the probe's counts of every record kind must equal those of the C model. The carry_waits column counts the carry
# runs still queued on the edge after their push, the only ones whose stored ones bit reaches the output.
if python3 - $work/events.txt $log <<'PYTHON'
import re, sys
model = {}
for line in open(sys.argv[1]):
    lane, level, *counts = (int(field) for field in line.split())
    model[lane, level] = counts
probe = {}
pattern = re.compile(r"^RECORDS \S*u_lane(\d)\.g_substream\[(\d)\]\.u_packer\.u_records_probe "
                     r"carry_runs (\d+) carry_single (\d+) byte_runs (\d+) tail_runs (\d+) "
                     r"settle_runs (\d+) settle_single (\d+) carry_waits (\d+)$")
waits = {}
for line in open(sys.argv[2]):
    if line.startswith("RECORDS "):
        match = pattern.match(line.strip())
        if not match:
            sys.exit("unparsed probe line: " + line.strip())
        lane, level, *counts = (int(field) for field in match.groups())
        probe[lane, level] = counts[:6]
        waits[lane, level] = counts[6]
if sorted(model) != sorted(probe) or len(model) != 16:
    sys.exit("probe lines for %s, model counts for %s" % (sorted(probe), sorted(model)))
bad = 0
print("lane level  carry_runs  carry_single  byte_runs  tail_runs  settle_runs  settle_single  carry_waits"
      "   (probe, model where it differs)")
for key in sorted(model):
    fields = []
    for probe_count, model_count in zip(probe[key], model[key]):
        fields.append("%d" % probe_count if probe_count == model_count else "%d/%d" % (probe_count, model_count))
    note = ""
    if probe[key] != model[key]:
        note = "  differs from the model"
        bad = 1
    if probe[key][0] == 0:
        note += "  no carry release over a run"
        bad = 1
    if probe[key][4] == 0:
        note += "  no settled release over a run"
        bad = 1
    print("%4d %5d  %10s  %12s  %9s  %9s  %11s  %13s  %11d%s" % (key + tuple(fields) + (waits[key], note)))
sys.exit(bad)
PYTHON
then
  echo "record counts: pass, every substream has a carry release and a settled release over a run"
  passed=$((passed + 1))
else
  echo "record counts: FAIL"
  failed=$((failed + 1))
fi

finish $passed $failed
