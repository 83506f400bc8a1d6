#!/bin/bash
set -u -o pipefail

# The range of the chip's driving cells over which the final design holds hold. For each choice below and each
# corner, the func SDC gets that choice in place of its set_driving_cell line, and scripts/driver_range.tcl reports
# the worst hold of the whole design, of the data inputs and of the paths between clk and cfg_clk. The choices are
# no driver, one buffer size on every input, and the two clock ports driven unlike.
# Usage: scripts/driver_range.sh BUILD_DIR OUT_DIR JOBS. It fails when a session gives no result line.
build=$1 out=$2 jobs=$3
mkdir -p "$out"
variants="
none - - -
BUFx2 BUFx2 BUFx2 BUFx2
BUFx4 BUFx4 BUFx4 BUFx4
BUFx12f BUFx12f BUFx12f BUFx12f
BUFx24 BUFx24 BUFx24 BUFx24
clk_BUFx24 BUFx24 BUFx2 BUFx2
cfg_clk_BUFx24 BUFx2 BUFx24 BUFx2
data_BUFx24 BUFx2 BUFx2 BUFx24
"
grep -q '^set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[all_inputs\]$' constraints/func.sdc \
  || { echo "FAIL constraints/func.sdc has no set_driving_cell line to replace"; exit 1; }
drive() { [ "$1" = - ] || echo "set_driving_cell -lib_cell $1_ASAP7_75t_R -pin Y $2"; }
echo "$variants" | while read -r name clk cfg data; do
  [ -n "$name" ] || continue
  {
    drive "$clk" "[get_ports clk]"
    drive "$cfg" "[get_ports cfg_clk]"
    [ "$data" = - ] || echo 'set data_inputs {}; foreach port [all_inputs] { if {[get_full_name $port] ni {clk cfg_clk}} { lappend data_inputs $port } }'
    drive "$data" '$data_inputs'
  } > "$out/$name.drivers"
  sed -e "/^set_driving_cell/{r $out/$name.drivers" -e 'd}' constraints/func.sdc > "$out/$name.sdc"
  for corner in slow typical fast; do
    echo "$name $corner"
  done
done > "$out/sessions"
xargs -P "$jobs" -L 1 sh -c 'DR_DB='"$build"'/final.odb DR_SPEF='"$build"'/views/ace_$1.spef DR_SDC='"$out"'/$0.sdc \
  DR_CORNER=$1 DR_NAME=$0 openroad -no_init -threads 1 -exit scripts/driver_range.tcl > '"$out"'/$0_$1.log 2>&1' \
  < "$out/sessions"
status=0
while read -r name corner; do
  grep -h "^DRIVER $name $corner " "$out/${name}_$corner.log" || { echo "FAIL $name $corner: no result line"; status=1; }
done < "$out/sessions" | tee "$out/driver_range.txt"
grep -q "^FAIL" "$out/driver_range.txt" && status=1
exit $status
