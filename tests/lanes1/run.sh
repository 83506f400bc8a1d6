#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/../.."

build=build/lanes1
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

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

rm -rf $build/obj
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ace_lanes1_tb -Mdir $build/obj \
    $rtl tb/macros/*.v $build/icg_cell.v tests/lanes1/ace_lanes1_tb.sv > $build/build.log 2>&1; then
  tail -20 $build/build.log
  echo "0 passed, 1 failed"
  exit 1
fi

timeout 300 $build/obj/Vace_lanes1_tb +period_ns=1.111 2>&1 | grep -v '^- ' | tee $build/run.log
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' $build/run.log | tail -1)
if [ -n "$summary" ]; then
  read passed _ failed _ <<< "$summary"
else
  passed=0
  failed=1
fi

# CONFIG RESET BENCH
rm -rf $build/config_reset
if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module ace_config_reset_tb \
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
