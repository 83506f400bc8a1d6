#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/../.."

selftest=0
case "$1" in
  "") ;;
  --selftest) selftest=1 ;;
  *) echo "usage: tests/mutant_proof/run.sh [--selftest]"; exit 2 ;;
esac

# The Makefile exports BUILD as the design's own build folder, so the work folder is placed inside it.
work=${BUILD:-build}/mutant_proof
mkdir -p $work
start=$(date +%s.%N)
passed=0
failed=0

finish() {
  printf "total %.1f s\n" $(echo "$(date +%s.%N) - $start" | bc)
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

fail() {
  echo "FAIL  $*"
  failed=$((failed + 1))
}

# TOOLS
for tool in yosys sby yosys-smtbmc yices-smt2 python3 bc timeout; do
  if ! command -v $tool > /dev/null; then
    fail "no $tool on the path"
    finish
  fi
done

depth=$(sed -n 's/^ *localparam *int *DEPTH *= *\([0-9][0-9]*\) *;.*/\1/p' rtl/ace_packer.sv)
if ! [[ "$depth" =~ ^[0-9]+$ ]]; then
  fail "no single 'localparam int DEPTH = N;' in rtl/ace_packer.sv"
  finish
fi

# Builds the two copies for a variant and runs the given sby tasks on them in $work/NAME.
run_sby() {
  local variant=$1 name=$2 tasks=$3
  local dir=$work/$name
  rm -rf $dir
  mkdir -p $dir
  if ! python3 tests/mutant_proof/make_copies.py $variant rtl/ace_packer.sv $dir/packer_copies.sv \
      > $dir/make_copies.log 2>&1; then
    sed 's/^/    /' $dir/make_copies.log
    return 1
  fi
  cp tests/mutant_proof/packer_miter.sv tests/mutant_proof/packer_miter.sby $dir/
  local begun=$(date +%s.%N)
  # sby takes a slot from make's jobserver for each task when MAKEFLAGS names one. Under make -j2 in CI both slots
  # can be held by other targets, and the second task then waits until the time-out, so sby runs with its own slots.
  (cd $dir && env -u MAKEFLAGS -u MFLAGS timeout 300 sby -f packer_miter.sby $tasks) > $dir/sby.log 2>&1
  local status=$?
  seconds=$(printf "%.1f" $(echo "$(date +%s.%N) - $begun" | bc))
  if [ $status -eq 124 ]; then
    echo "    sby timed out after 300 s, see $dir/sby.log"
    return 1
  fi
  return 0
}

# A read past the last queue word is the only undriven wire allowed. Any other would be a name of the miter that
# bound to nothing, which setundef then ties to 0 in both copies.
stray_wires() {
  grep "is used but has no driver" $1/model/design.log | grep -v 'packer_miter\.\$memory\\[a-z]*\.entry_[a-z]*_q\$rdmux'
}

task_status() {
  cut -d' ' -f1 $1/status 2>/dev/null
}

# SELF-TEST
# The copy of mutate.py, whose entries take push_first_ones on every cycle, must fail the same proof, and a bounded
# run with the output checks alone must find an output that differs.
if [ $selftest = 1 ]; then
  if ! run_sby every_cycle every_cycle "prove outputs"; then
    fail "every_cycle: no result"
    echo "SELFTEST FAILED"
    finish
  fi
  dir=$work/every_cycle
  grep '^mutate: ' $dir/make_copies.log | sed 's/^/    /'

  prove=$dir/packer_miter_prove
  if [ "$(task_status $prove)" = FAIL ] && grep -q 'counterexample trace \[basecase\]' $prove/logfile.txt; then
    echo "pass  every_cycle proof fails with a counterexample from reset ($seconds s for both tasks)"
    grep 'summary:   failed assertion' $prove/logfile.txt | head -2 | sed 's/.*summary: */    /'
    passed=$((passed + 1))
  else
    fail "every_cycle proof: status '$(task_status $prove)', expected FAIL with a basecase counterexample"
    tail -5 $prove/logfile.txt 2>/dev/null | sed 's/^/    /'
  fi

  outputs=$dir/packer_miter_outputs
  failed_assert=$(grep -o 'failed assertion packer_miter\.[a-z_]*_equal .* step [0-9]*' $outputs/logfile.txt 2>/dev/null | head -1)
  if [ "$(task_status $outputs)" = FAIL ] && [ -n "$failed_assert" ] && [ -z "$(stray_wires $outputs)" ] &&
     python3 tests/mutant_proof/show_trace.py $outputs/engine_0/trace.vcd > $dir/trace.txt 2>&1 &&
     grep -q "^step ${failed_assert##* }: " $dir/trace.txt; then
    echo "pass  every_cycle outputs differ: $failed_assert"
    sed 's/^/    /' $dir/trace.txt
    passed=$((passed + 1))
  else
    fail "every_cycle outputs: status '$(task_status $outputs)', expected FAIL on an output check"
    cat $dir/trace.txt 2>/dev/null | tail -3 | sed 's/^/    /'
  fi

  if [ $failed -eq 0 ]; then
    echo "SELFTEST PASSED"
  else
    echo "SELFTEST FAILED"
  fi
  finish
fi

# PROOFS
# The narrow variant writes push_first_ones for the ones bit of a closing record. The held variants are the
# sign-off's reading, in which the closing record leaves the ones bit of one entry as it was.
echo "rtl/ace_packer.sv: DEPTH $depth"
variants="narrow"
for ((entry = 0; entry < depth; entry++)); do
  variants="$variants held=$entry"
done

for variant in $variants; do
  name=${variant/=/_}
  if ! run_sby $variant $name prove; then
    fail "$variant: no result"
    continue
  fi
  prove=$work/$name/packer_miter_prove
  stray=$(stray_wires $prove)
  if [ "$(task_status $prove)" = PASS ] && grep -q 'successful proof by k-induction' $prove/logfile.txt &&
     [ -z "$stray" ]; then
    echo "pass  $variant: proved by k-induction, no output differs ($seconds s)"
    passed=$((passed + 1))
  else
    fail "$variant: status '$(task_status $prove)', expected a PASS by k-induction"
    [ -n "$stray" ] && echo "$stray" | head -3 | sed 's/^/    /'
    grep 'summary:' $prove/logfile.txt 2>/dev/null | tail -4 | sed 's/.*summary: */    /'
  fi
done

finish
