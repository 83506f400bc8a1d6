#!/bin/bash
set -u -o pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
tracer=scripts/scan_shift_tb.py
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

usage() {
  echo "usage: $0 [--selftest] NETLIST" >&2
  fail "arguments: a netlist is required"
  finish
}

# LEVELS
# ace2 has twice the flops on chains twice as long, so its shift simulation takes about four times as long.
DESIGN=${DESIGN:-ace}
case $DESIGN in
  ace) work=build/scan time_limit=1800 other=ace2 ;;
  ace2) work=${BUILD:-build/ace2}/scan time_limit=3600 other=ace ;;
  *) fail "design: unknown design '$DESIGN', expected ace or ace2"; finish ;;
esac
work=${SCAN_WORK:-$work}
models=$work/cells
THREADS=${THREADS:-1}

tally() {
  passed=$((passed + $(grep -c '^PASS ' "$1")))
  failed=$((failed + $(grep -c '^FAIL ' "$1")))
}

# EXPECTED COUNTS
# The chain count is the one the scan stage stitches. The flop count is taken from the synthesis report of
# the level, which is independent of the netlist under test, and the flow neither adds nor removes flops.
chains=$(sed -n 's/^set chains \([0-9]\+\)$/\1/p' flow/scan.tcl)

flop_count() {
  awk '/^=== design hierarchy ===/ { found = 1 }
       found && $3 ~ /^(DFF|SDF)/ { sum += $1 }
       END { if (found && sum > 0) print sum }' "build/$1/1_synth_stat.txt" 2> /dev/null
}

# KIT MODELS
# The kit ships RVT models only, so they are renamed to the LVT and SLVT
# cells of the netlist on the fly and never stored in the tree.
# Every flop and latch output gets a 10 ps delay. Without it a flop behind
# a deeper clock tree or a clock gate samples its neighbour's new value in
# the same time step and the chain skips a stage.
# The gates between a Timing label and its specify block only form timing
# check conditions, which Icarus ignores without -gspecify. They are dropped
# because they cost nearly a third of the simulation time.
make_cell_models() {
  local file flavor name
  mkdir -p "$models"
  rm -f "$models"/*.v
  for file in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v; do
    [ -f "$file" ] || continue
    name=$(basename "$file" .v)
    for flavor in L SL; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
          -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
          -e '/^\s*\/\/ Timing/,/^\s*\(specify\|endmodule\)/{/^\s*\(and\|or\|not\|buf\|nand\|nor\|xor\|xnor\)\s*(/d}' \
          "$file" > "$models/${name}_$flavor.v" || return 1
    done
  done
  grep -q '^\s*buf #0.01 (QN, int_fwire_IQN);' "$models"/asap7sc7p5t_SEQ_*_L.v &&
    grep -q '^module SDFHx1_ASAP7_75t_L ' "$models"/asap7sc7p5t_SEQ_*_L.v &&
    grep -q '^\s*altos_dff (int_fwire_IQN, notifier, delayed_CLK, int_fwire_d, xcr_0);' "$models"/asap7sc7p5t_SEQ_*_L.v &&
    ! grep -q '^\s*and (adacond0' "$models"/asap7sc7p5t_SEQ_*_L.v
}

# CHECK
# Traces the chains, simulates the shift and compares scan_out, all in $2.
check() {
  local netlist=$1 dir=$2 status
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! python3 $tracer prepare --chains "$chains" --flops "$flops" --level "$DESIGN" "$netlist" "$dir" \
      "$models"/*.v tb/macros/*.v > "$dir/trace.log" 2>&1; then
    tail -5 "$dir/trace.log"
    fail "trace: the netlist could not be read, see $dir/trace.log"
    return
  fi
  cat "$dir/trace.log"
  tally "$dir/trace.log"

  if ! iverilog -g2012 -o "$dir/sim.vvp" -s ace_scan_tb "$netlist" "$models"/*.v tb/macros/*.v \
      "$dir/ace_scan_tb.sv" > "$dir/compile.log" 2>&1; then
    grep -v 'sorry:' "$dir/compile.log" | head -20
    fail "compile: Icarus could not build the bench, see $dir/compile.log"
    return
  fi
  if grep -q 'delayed signal .* will not be driven' "$dir/compile.log"; then
    fail "compile: this Icarus leaves the delayed timing-check nets of the kit models undriven, version 13 or later is needed"
    return
  fi
  (cd "$dir" && timeout $time_limit vvp -n sim.vvp > sim.log 2>&1)
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT DONE' "$dir/sim.log"; then
    tail -5 "$dir/sim.log"
    fail "simulation: vvp stopped with status $status before the bench finished, see $dir/sim.log"
    return
  fi
  if ! python3 $tracer compare "$dir" > "$dir/compare.log" 2>&1; then
    tail -5 "$dir/compare.log"
    fail "compare: the scan_out samples could not be compared, see $dir/compare.log"
    return
  fi
  cat "$dir/compare.log"
  tally "$dir/compare.log"
}

# Holds a new job back until fewer than THREADS jobs run.
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$THREADS" ]; do
    wait -n
  done
}

for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || { fail "tools: $tool is not on PATH"; finish; }
done
[[ $THREADS =~ ^[1-9][0-9]*$ ]] || { fail "threads: THREADS is '$THREADS', expected a positive number"; finish; }
[ -n "$chains" ] || { fail "chains: no 'set chains' line found in flow/scan.tcl"; finish; }
flops=$(flop_count "$DESIGN")
[ -n "$flops" ] || { fail "flops: no flop count for $DESIGN in the design hierarchy of build/$DESIGN/1_synth_stat.txt"; finish; }

case "${1:-}" in
  "") usage ;;

  # SELF TEST
  # Five copies of the netlist, each with a broken chain, output gate or lock-up latch, must all fail the check,
  # and the netlist must fail the flop count of the other level. The copies are made and checked in parallel,
  # at most THREADS at a time.
  --selftest)
    [ $# -eq 2 ] || usage
    netlist=$2
    [ -f "$netlist" ] || { fail "netlist: $netlist does not exist"; finish; }
    make_cell_models || { fail "kit: no usable cell models in $kit"; finish; }
    modes="tie swap enable latch latch_clock"
    for mode in $modes; do
      dir=$work/selftest_$mode
      rm -rf "$dir"
      mkdir -p "$dir"
      throttle
      (
        if python3 $tracer break --chains "$chains" $mode "$netlist" "$dir/broken.v" "$models"/*.v tb/macros/*.v \
            > "$dir/break.log" 2>&1; then
          check "$dir/broken.v" "$dir/run" > "$dir/report.log" 2>&1
          echo "$passed passed, $failed failed" >> "$dir/report.log"
        fi
      ) &
    done

    # The level case stops after the trace, because the flop count is checked there.
    dir=$work/selftest_level
    rm -rf "$dir"
    mkdir -p "$dir"
    other_flops=$(flop_count $other)
    if [ -n "$other_flops" ]; then
      throttle
      python3 $tracer prepare --chains "$chains" --flops "$other_flops" --level $other "$netlist" "$dir/run" \
        "$models"/*.v tb/macros/*.v > "$dir/report.log" 2>&1 &
    fi
    wait

    for mode in $modes; do
      dir=$work/selftest_$mode
      if [ ! -f "$dir/report.log" ]; then
        cat "$dir/break.log"
        fail "selftest $mode: no broken copy could be made"
        continue
      fi
      echo "selftest $mode: $(cat "$dir/break.log")"
      grep -E '^FAIL |passed,' "$dir/report.log" | sed 's/^/  /'
      failures=$(grep -c '^FAIL ' "$dir/report.log")
      case $mode in
        tie) expected='^FAIL (trace|shift) chain' ;;
        swap) expected='^FAIL (coverage|trace chain|shift chain)' ;;
        enable) expected='^FAIL trace chain .*output gate' ;;
        latch) expected='^FAIL trace chain .*has no lock-up latch' ;;
        latch_clock) expected='^FAIL trace chain .*is clocked from clk, not from' ;;
      esac
      if grep -Eq "$expected" "$dir/report.log"; then
        pass "selftest $mode: the check fails on the broken copy ($failures failures)"
      else
        fail "selftest $mode: the check did not catch the broken chain, see $dir/report.log"
      fi
    done

    dir=$work/selftest_level
    if [ -z "$other_flops" ]; then
      fail "selftest level: no flop count for $other in build/$other/1_synth_stat.txt, its synthesis is needed"
    else
      echo "selftest level: $netlist checked as $other"
      grep -E '^FAIL level' "$dir/report.log" | sed 's/^/  /'
      if grep -Eq '^FAIL level: ' "$dir/report.log"; then
        pass "selftest level: the trace fails on the flop count of $other"
      else
        tail -3 "$dir/report.log"
        fail "selftest level: the netlist passed as $other, see $dir/report.log"
      fi
    fi
    ;;

  # NETLIST
  *)
    [ $# -eq 1 ] || usage
    netlist=$1
    [ -f "$netlist" ] || { fail "netlist: $netlist does not exist"; finish; }
    make_cell_models || { fail "kit: no usable cell models in $kit"; finish; }
    check "$netlist" $work/run
    ;;
esac

finish
