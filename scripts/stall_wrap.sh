#!/bin/bash
# Unbounded proof of the release 1.1 stall counter (eco/stall_counters/formal):
# the count steps by the registered stall modulo 2^32 and a core reset clears
# it, for the ingest (two stages) and report (one stage) counters, and the
# wrap from all ones to zero is reached.
#   stall_wrap.sh COUNTER_SV OUT          every task must pass
#   stall_wrap.sh --self-test COUNTER_SV OUT
#                                         two broken counters must each fail
set -o pipefail
here=$(cd "$(dirname "$0")/.." && pwd)
check=$here/eco/stall_counters/formal

run() {  # run COUNTER_SV DIR: writes DIR/status.txt, one line a task
  local counter dir=$2
  counter=$(readlink -f "$1") || return 1
  rm -rf "$dir" && mkdir -p "$dir" || return 1
  sed -e "s|@COUNTER@|$counter|" -e "s|@CHECK@|$check/stall_wrap.sv|" "$check/stall_wrap.sby" > "$dir/stall_wrap.sby" || return 1
  (cd "$dir" && sby -f --prefix run stall_wrap.sby > sby.log 2>&1)
  local rc=$?
  : > "$dir/status.txt"
  for task in ingest report wrap; do
    if [ -s "$dir/run_$task/status" ]; then
      echo "$task $(cat "$dir/run_$task/status")" >> "$dir/status.txt"
    else
      echo "$task NONE" >> "$dir/status.txt"
    fi
  done
  return $rc
}

if [ "$1" = "--self-test" ]; then
  counter=$2 out=$3
  [ -f "$counter" ] || { echo "stall-wrap: FAIL no counter $counter"; exit 1; }
  status=0
  for mutant in saturate unstaged; do
    dir=$out/$mutant
    mkdir -p "$dir/src" || exit 1
    case $mutant in
      saturate) sed "s/count <= count + 32'd1;/count <= (count == 32'hFFFF_FFFF) ? count : count + 32'd1;/" "$counter" > "$dir/src/stall_counter.sv" ;;
      unstaged) sed "s/if (stage\[STAGES-1\]) begin/if (stall) begin/" "$counter" > "$dir/src/stall_counter.sv" ;;
    esac
    if cmp -s "$counter" "$dir/src/stall_counter.sv"; then
      echo "stall-wrap: FAIL the $mutant mutant changed nothing"; status=1; continue
    fi
    run "$dir/src/stall_counter.sv" "$dir/check"
    rc=$?
    # a broken counter must be caught: the run fails and a task says FAIL
    if [ $rc -ne 0 ] && grep -q ' FAIL' "$dir/check/status.txt" && ! grep -q ' NONE\| ERROR\| UNKNOWN' "$dir/check/status.txt"; then
      echo "stall-wrap: self-test $mutant caught: $(grep ' FAIL' "$dir/check/status.txt" | cut -d' ' -f1 | tr '\n' ' ')"
    else
      echo "stall-wrap: FAIL self-test $mutant not caught (rc $rc): $(tr '\n' ';' < "$dir/check/status.txt")"; status=1
    fi
  done
  exit $status
fi

counter=$1 out=$2
[ -f "$counter" ] || { echo "stall-wrap: FAIL no counter $counter"; exit 1; }
run "$counter" "$out"
rc=$?
cat "$out/status.txt"
if [ $rc -eq 0 ] && [ "$(grep -c '^[a-z]* PASS' "$out/status.txt")" -eq 3 ]; then
  echo "stall-wrap: PASS count and reset proved for both counters, wrap reached"
else
  echo "stall-wrap: FAIL (rc $rc)"; exit 1
fi
