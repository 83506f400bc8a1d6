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
      if (NF != 11 || $2 !~ /^stream=[a-z0-9]+$/ || $3 !~ /^depth=[0-9]+$/ || $4 !~ /^drain=([0-9]+|mask)$/ ||
          $5 !~ /^staging=(rtl|ideal)$/ || $6 !~ /^bytes=[1-9][0-9]*$/ || $7 !~ /^stall_cycles=[0-9]+$/ ||
          $8 !~ /^events=[0-9]+$/ || $9 !~ /^per_mb=[0-9]+\.[0-9]+$/ || $10 !~ /^release_max=[0-9]+$/ ||
          $11 !~ /^tail_max=[0-9]+$/)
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
# At DEPTH 6 the model must reproduce the RTL's stalls on the straddle stream, whose level 0 keeps a run of 368 bytes
# until the flush, since no decision settles. The RTL stalls at level 0 from the 16,424th to the 16,455th cycle after
# its first W1 cycle on one lane, and to the 16,522nd on each lane of two. The model counts from a first W1 cycle of
# 44 on lane 0 and 43 on lane 1. Any other count or place fails, so that neither a model that never stalls nor one
# that keeps runs until the next byte other than 0xFF can pass.
if [ $selftest = 1 ]; then
  expected_l1="STALL lane=0 levels=0 first=16468 last=16499 cycles=32"
  expected_l2="STALL lane=0 levels=0 first=16468 last=16566 cycles=99
STALL lane=1 levels=0 first=16467 last=16565 cycles=99"
  failed=1
  if model selftest_l1 -s straddle -l 1 -d 6 -m -e && model selftest_l2 -s straddle -l 2 -d 6 -m -e; then
    grep '^STALL ' $work/selftest_l1.txt $work/selftest_l2.txt
    if [ "$(grep '^STALL ' $work/selftest_l1.txt)" = "$expected_l1" ] &&
       [ "$(grep '^STALL ' $work/selftest_l2.txt | sort)" = "$expected_l2" ] &&
       [ "$(field selftest_l1 stall_cycles)" = 32 ] && [ "$(field selftest_l1 events)" = 1 ] &&
       [ "$(field selftest_l2 stall_cycles)" = 198 ] && [ "$(field selftest_l2 events)" = 2 ]; then
      failed=0
    fi
  fi
  if [ $failed = 0 ]; then
    echo "SELFTEST PASSED"
    passed=1
  else
    echo "SELFTEST FAILED  expected exactly:"
    echo "$expected_l1"
    echo "$expected_l2"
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
# (256 to 4,096 bytes) to about the same size. Each head stream is one long block and four random blocks of 2,048
# bytes, on lane 0 alone and then on both lanes. The head is 65,536 lowercase letters, 16,384 or 65,536 bytes of
# 0xFF, 65,536 DNA bases, 16,384 bytes that keep every level across the carry boundary, or 65,536 bytes of periodic
# data (float32 1.0, one RGB colour, 0x00 and 0xFF alternating, UTF-16 letters). Two runs go side by side.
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
head_streams="letters ones16k ones64k dna straddle float32 rgb alternating utf16"
held_streams="straddle float32 rgb alternating utf16"
for stream in $head_streams; do
  for lanes in 1 2; do
    runs="$runs ${stream}_l${lanes}_d$rtl_depth:-s:$stream:-l:$lanes:-d:$rtl_depth:-m"
  done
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

# HEAD STREAMS
# Settled releases leave no long run on the letter, 0xFF and DNA heads, so none of them may stall. The straddle and
# periodic heads keep their runs until the flush and are shown for their figures alone.
printf "HEAD %-9s %5s %13s %7s %12s %9s\n" stream lanes stall_cycles events release_max tail_max
stalled=""
for stream in $head_streams; do
  for lanes in 1 2; do
    name=${stream}_l${lanes}_d$rtl_depth
    printf "HEAD %-9s %5d %13s %7s %12s %9s\n" $stream $lanes "$(field $name stall_cycles)" "$(field $name events)" \
      "$(field $name release_max)" "$(field $name tail_max)"
    if [[ " $held_streams " != *" $stream "* ]] && [ "$(field $name stall_cycles)" != 0 ]; then
      stalled="$stalled $stream/$lanes"
    fi
  done
done
if [ -z "$stalled" ]; then
  echo "pass  head streams at DEPTH $rtl_depth: no stall cycles on letters, ones16k, ones64k or dna"
  passed=$((passed + 1))
else
  fail "head streams at DEPTH $rtl_depth: stall cycles on$stalled (stream/lanes)"
fi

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

# QUEUE NEEDED
# The records that wait behind the held runs, with a queue deep enough that no lane stalls: the peak count of each
# level and the largest of them. A stall at the deepest queue the model holds fails the run.
deepest=510
for stream in $held_streams; do
  for lanes in 1 2; do
    name=need_${stream}_l$lanes
    if model $name -s $stream -l $lanes -d $deepest -m > /dev/null &&
        [ "$(field $name stall_cycles)" = 0 ]; then
      peaks=$(sed -n 's/^LANE lane=0 .* max_count=\([0-9,]*\) .*/\1/p' $work/$name.txt)
      largest=$(echo $peaks | tr ',' '\n' | sort -n | tail -1)
      echo "NEED stream=$stream lanes=$lanes records_per_level=$peaks largest=$largest"
      passed=$((passed + 1))
    else
      fail "$stream on $lanes lanes: stalls at DEPTH $deepest, or no figures"
    fi
  done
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
