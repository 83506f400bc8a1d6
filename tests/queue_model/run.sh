#!/bin/bash
set -o pipefail
cd "$(dirname "$0")/../.."

selftest=0
case "$1" in
  "") ;;
  --selftest) selftest=1 ;;
  *) echo "usage: tests/queue_model/run.sh [--selftest]"; exit 2 ;;
esac

work=build/queue_model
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

# BUILD
# The hooked copy of the C model is generated here on every run, so that it follows model/ace_model.c.
rm -f $work/qmodel $work/ace_model_hooked.c
if ! python3 tests/queue_model/make_hooked_model.py model/ace_model.c $work/ace_model_hooked.c > $work/build.log 2>&1 ||
   ! gcc -std=c99 -O2 -Wall -Wextra -Werror -Imodel -o $work/qmodel tests/queue_model/qmodel.c \
       $work/ace_model_hooked.c >> $work/build.log 2>&1; then
  cat $work/build.log
  fail "queue model build"
  finish
fi

# Runs the model into $work/NAME.txt and prints its QUEUE line, which must carry every field.
model() {
  local name=$1
  shift
  if ! $work/qmodel "$@" > $work/$name.txt 2> $work/$name.err; then
    cat $work/$name.err
    echo "$name: model exited with an error"
    return 1
  fi
  awk '
    /^QUEUE / {
      lines++
      line = $0
      if (NF != 9 || $2 !~ /^stream=[a-z]+$/ || $3 !~ /^depth=[0-9]+$/ || $4 !~ /^drain=([0-9]+|mask)$/ ||
          $5 !~ /^staging=(rtl|ideal)$/ || $6 !~ /^bytes=[1-9][0-9]*$/ || $7 !~ /^stall_cycles=[0-9]+$/ ||
          $8 !~ /^events=[0-9]+$/ || $9 !~ /^per_mb=[0-9]+\.[0-9]+$/)
        bad = 1
    }
    END {
      if (lines != 1 || bad)
        exit 1
      print line
    }' $work/$name.txt || { echo "$name: no parsable QUEUE line"; return 1; }
}

field() {
  sed -n "s/^QUEUE .* $2=\([^ ]*\).*/\1/p" $work/$1.txt
}

# SELF-TEST
# At DEPTH 6 the model must reproduce the RTL's one stall on the letter stream of one lane, level 1 at cycles
# 65,628 to 65,678. Any other count or place fails, so that a model that never stalls cannot pass the main check.
if [ $selftest = 1 ]; then
  expected="STALL lane=0 levels=1 first=65628 last=65678 cycles=51"
  if model selftest_d6 -s letters -l 1 -d 6 -m -e; then
    grep '^STALL ' $work/selftest_d6.txt
    if [ "$(grep '^STALL ' $work/selftest_d6.txt)" = "$expected" ] &&
       [ "$(field selftest_d6 stall_cycles)" = 51 ] && [ "$(field selftest_d6 events)" = 1 ]; then
      echo "SELFTEST PASSED"
      passed=1
    else
      echo "SELFTEST FAILED  expected exactly: $expected"
      failed=1
    fi
  else
    echo "SELFTEST FAILED"
    failed=1
  fi
  finish
fi

# QUEUE DEPTH OF THE RTL
rtl_depth=$(sed -n 's/^ *localparam int DEPTH = \([0-9][0-9]*\);.*$/\1/p' rtl/ace_packer.sv)
if ! [[ "$rtl_depth" =~ ^[0-9]+$ ]]; then
  fail "no single 'localparam int DEPTH = N;' in rtl/ace_packer.sv (found '$rtl_depth')"
  finish
fi
echo "rtl/ace_packer.sv: DEPTH $rtl_depth"
depths=$(echo 4 6 $rtl_depth | tr ' ' '\n' | sort -nu | tr '\n' ' ')

# STREAMS
# The random stream is 24,000,000 bytes a lane in 2,048-byte blocks. The text-like stream draws workload blocks
# (256 to 4,096 bytes) to about the same size. The letter stream is a block of 65,536 lowercase letters and four
# random blocks of 2,048 bytes, on lane 0 alone and then on both lanes. Two runs go side by side.
lane_bytes=24000000
runs=""
for depth in $depths; do
  runs="$runs workload_d$depth:-s:workload:-d:$depth:-m"
done
for stream in random text; do
  for depth in $depths; do
    runs="$runs ${stream}_d$depth:-s:$stream:-d:$depth:-b:$lane_bytes:-m"
  done
done
for lanes in 1 2; do
  runs="$runs letters_l${lanes}_d$rtl_depth:-s:letters:-l:$lanes:-d:$rtl_depth:-m"
done

set -- $runs
while [ $# -gt 0 ]; do
  pids=""
  for slot in 1 2; do
    [ $# -gt 0 ] || break
    IFS=: read -r -a run <<< "$1"
    model "${run[@]}" > $work/${run[0]}.queue 2>&1 &
    pids="$pids $!:${run[0]}"
    shift
  done
  for entry in $pids; do
    if wait ${entry%%:*}; then
      cat $work/${entry#*:}.queue
      passed=$((passed + 1))
    else
      cat $work/${entry#*:}.queue
      fail "${entry#*:}"
    fi
  done
done

# WORKLOAD AT THE RTL DEPTH
stalls=$(field workload_d$rtl_depth stall_cycles)
if [ "$stalls" = 0 ]; then
  echo "pass  workload at DEPTH $rtl_depth: no stall cycles"
  passed=$((passed + 1))
else
  fail "workload at DEPTH $rtl_depth: ${stalls:-unknown} stall cycles"
fi

# LETTERS
echo "letters at DEPTH $rtl_depth: $(field letters_l1_d$rtl_depth stall_cycles) stall cycles on lane 0 alone," \
  "$(field letters_l2_d$rtl_depth stall_cycles) on both lanes together"

# WORST CASE
worst_depths=$(echo 4 $rtl_depth | tr ' ' '\n' | sort -nu)
for depth in $worst_depths; do
  python3 tests/queue_model/worst_case.py $work/qmodel $work --depth $depth --mask > $work/worst_d$depth.log 2>&1 &
done
wait
for depth in $worst_depths; do
  if [ "$(grep -cE '^WORST depth=[0-9]+ drain=mask staging=(ideal|rtl) release_min=([0-9]+|none) tail_min=([0-9]+|none)$' \
      $work/worst_d$depth.log)" = 2 ]; then
    cat $work/worst_d$depth.log
    passed=$((passed + 1))
  else
    cat $work/worst_d$depth.log
    fail "worst case at DEPTH $depth"
  fi
done

# LONG RUNS
# A flush tail of the given length on level 3 of the first random block, on lane 0 alone and on both lanes. A run
# leaves at one beat a cycle at best, so the records behind it wait, and the lane stalls once they fill the queue.
for lanes in 1 2; do
  bound_ok=1
  line="BOUND lanes=$lanes depth=$rtl_depth"
  for length in 128 192 256 320 384 512 1024 2048 4096 8185; do
    if ! model bound_l${lanes}_$length -s random -b 20480 -l $lanes -d $rtl_depth -m -j 3:$length > /dev/null; then
      bound_ok=0
      break
    fi
    line="$line $length:$(field bound_l${lanes}_$length stall_cycles)"
  done
  if [ $bound_ok = 1 ]; then
    echo "$line"
    passed=$((passed + 1))
  else
    fail "long runs on $lanes lanes"
  fi
done

# RUN LENGTHS
if python3 tests/queue_model/tables.py workload=$work/workload_d$rtl_depth.txt random=$work/random_d$rtl_depth.txt \
    > $work/runs.log 2>&1; then
  cat $work/runs.log
  passed=$((passed + 1))
else
  cat $work/runs.log
  fail "run length tables"
fi

finish
