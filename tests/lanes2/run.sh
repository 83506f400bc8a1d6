#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/../.."

build=build/lanes2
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

# Sign-off bench with a two-lane instance
sed 's/^  ace dut (/  ace #(.LANES(2)) dut (/' tb/ace_tb.sv > $build/ace_tb.sv
if ! grep -q '^  ace #(.LANES(2)) dut (' $build/ace_tb.sv; then
  echo "instance line of dut not found in tb/ace_tb.sv"
  echo "0 passed, 1 failed"
  exit 1
fi

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ ${#runs[@]} -eq 0 ]; then
  echo "no plusargs in design.json"
  echo "0 passed, 1 failed"
  exit 1
fi

rm -rf $build/obj
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ace_tb -Mdir $build/obj \
    $rtl tb/macros/*.v $build/icg_cell.v $build/ace_tb.sv > $build/build.log 2>&1; then
  tail -20 $build/build.log
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log=$build/$name.log
  start=$(date +%s.%N)
  timeout 120 $build/obj/Vace_tb $run +period_ns=1.111 > $log 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' $log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $log; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-24s %-5s %6.2f s  %s\n" "$name" $result $seconds "$(grep '^FIGURE' $log | cut -d' ' -f2- | tr '\n' ' ')"
  if [ $result = FAIL ]; then
    grep -v '^- ' $log | tail -4 | sed 's/^/    /'
  fi
done
printf "total %.2f s\n" $(echo "$(date +%s.%N) - $total_start" | bc)

# CONFIG RESET BENCH
rm -rf $build/config_reset
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DACE_LANES=2 --top-module ace_config_reset_tb \
    -Mdir $build/config_reset $rtl tb/macros/*.v $build/icg_cell.v tests/config_reset/ace_config_reset_tb.sv \
    > $build/config_reset.build.log 2>&1; then
  timeout 120 $build/config_reset/Vace_config_reset_tb +period_ns=1.111 2>&1 | grep -v '^- ' | \
    tee $build/config_reset.log
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $build/config_reset.log | tail -1)
else
  tail -20 $build/config_reset.build.log
  summary=
fi
if [ -n "$summary" ]; then
  read more_passed _ more_failed _ <<< "$summary"
  passed=$((passed + more_passed))
  failed=$((failed + more_failed))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
