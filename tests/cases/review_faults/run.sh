#!/bin/sh
# Usage: run.sh [OUT_DIR] [CASE...]. Replays each case of the table below on the RTL and on another input, a
# patch of tests/cases/review_faults applied to a copy of the RTL. Exits 0 only when the RTL gives BENCH PASS
# on every case and reaches the case's bank state, and each other input gives the verdict and state of the
# table. KEEP=1 reuses the testbenches already built in OUT_DIR.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/review_faults}
shift $(( $# > 0 ? 1 : 0 ))
python=${PYTHON_EXE:-python3}
jobs=${JOBS:-2}
timeout=${TIMEOUT:-600}

# CASES
# Name, other input, the verdict expected on it (fail, or pass where the fault does not reach the ports), the bank
# state that the RTL run must print, the one that the other input must print, and the testbench arguments. States
# are patterns with dots for spaces, - for none, and & between patterns that must all be printed. Commas in the
# arguments stand for spaces.
table="
c1_owed_report    owed_any_register.patch   fail  report.owed.while.the.walk.runs    -                               +test=traces,+trace=review_faults/c1_owed_report.txt
c1_owed_report    owed_any_line.patch       pass  report.owed.while.the.walk.runs    report.owed.while.the.walk.runs +test=traces,+trace=review_faults/c1_owed_report.txt
c1_owed_report    e3c.patch                 pass  report.owed.while.the.walk.runs    report.owed.while.the.walk.runs +test=traces,+trace=review_faults/c1_owed_report.txt
c3_cancel_skid    cancel_keeps_owed.patch   pass  report.owed.1,.walk.*skid.1        reported.done.*after.its.CANCEL +test=traces,+trace=review_faults/c3_cancel_skid.txt
c3_cancel_flight  cancel_at_end_owes.patch  pass  walk.at.its.end,.its.lines:.flight.1 reported.done.*after.its.CANCEL +test=traces,+trace=review_faults/c3_cancel_flight.txt
swept_line        e3c.patch                 fail  -                                  -                               +test=traces,+trace=review_faults/swept_line.txt
readahead_seed9   e3c.patch                 fail  -                                  -                               +test=readahead,+verilator+seed+9
c2_later_overflow later_takes_last_entry.patch pass hold.lines.of.interval.1.while.bank.0.has.a.line.of.interval.0&that.line.of.interval.0.is.written&interval.0.written.with.0.cycles interval.0.written.with.[1-9][0-9]*.cycles +test=traces,+trace=review_faults/c2_later_overflow.txt
c6_blocked_walk   blocked_walk_claims.patch pass  waiting:.0.index.reads.by.the.walk,.3.stores.taken.and.3.written,.[1-9][0-9]*.clear [1-9][0-9]*.index.reads.by.the.walk,.3.stores.taken.and.0.written,.0.clear +test=traces,+trace=review_faults/c6_blocked_walk.txt
"
if [ $# -gt 0 ]; then
  selected=""
  for name in "$@"; do
    selected="$selected
$(echo "$table" | awk -v name="$name" '$1 == name')"
  done
  table=$selected
fi
if [ -z "$(echo "$table" | tr -d '[:space:]')" ]; then
  echo "FAIL: no case named $*"
  exit 1
fi

if [ -z "$PDK_ROOT" ]; then
  echo "FAIL: PDK_ROOT is not set"
  exit 1
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
for sram in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist; do
  models="$models $kit/sg13g2_sram/verilog/$sram.v"
done
cd "$root"
design=$($python -c 'import json; print(" ".join(json.load(open("designs/stq_top.json"))["files"]))')
bench=$($python -c 'import json; print(" ".join(json.load(open("designs/stq_top.json"))["bench"]["files"]))')

# BUILD
# A copy of the RTL, patched when a patch is named, and the testbench around it.
build() {
  copy=$1
  if [ -x "$out/$copy/obj/stq_tb" ]; then
    return
  fi
  rm -rf "$out/$copy"
  mkdir -p "$out/$copy"
  cp -r "$root/rtl" "$out/$copy/rtl"
  if [ "$copy" != rtl ] && ! patch -s -p1 -d "$out/$copy" < "$here/$copy.patch"; then
    echo "FAIL: $copy.patch does not apply"
    exit 1
  fi
  sources=$(echo "$design" | sed -E "s#(^| )rtl/#\\1$out/$copy/rtl/#g")
  defines=-DFUNCTIONAL
  if [ "$copy" = e3c ]; then
    defines="$defines -DREVIEW_E3C"
  fi
  if ! verilator --binary --timing -Wno-fatal --top-module stq_tb --timescale 1ns/1ps $defines \
      -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/$copy/obj" -o stq_tb \
      $sources $models $bench "$here/monitor.sv" > "$out/$copy/build.log" 2>&1; then
    tail -20 "$out/$copy/build.log"
    echo "FAIL: the testbench of $copy does not build"
    exit 1
  fi
}

# Every pattern of a state must match a review line of the log.
shows() {
  printf '%s\n' "$2" | tr '&' '\n' | while read -r pattern; do
    grep -E -q "^review .*$pattern" "$1" || exit 1
  done
}

# A run's verdict is its last BENCH line, or none when it crashed or ran out of time.
replay() {
  copy=$1
  run=$2
  shift 2
  log=$out/$copy/$run.log
  status=0
  timeout "$timeout" "$out/$copy/obj/stq_tb" "$@" +period_ns=7.518 > "$log" 2>&1 || status=$?
  verdict=$(grep -E -o '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ -z "$verdict" ]; then
    verdict="no verdict (exit $status)"
  fi
  reason=$(grep -E -m 1 '^ERROR|^BENCH FAIL|Error' "$log" | cut -c1-240)
}

[ -n "$KEEP" ] || rm -rf "$out"
mkdir -p "$out"
rm -f "$out/failed"
echo "$table" | while read -r case patch expected state bad_state arguments; do
  [ -n "$case" ] || continue
  arguments=$(echo "$arguments" | tr ',' ' ')
  name=${patch%.patch}

  build rtl
  replay rtl "$case" $arguments
  good=$verdict
  echo "$case on the RTL: $good"
  if [ "$good" != "BENCH PASS" ]; then
    echo "  $reason"
    echo "FAIL: the RTL fails $case"
    echo 1 > "$out/failed"
  fi
  grep "^review " "$log" | head -8 | sed 's/^/  /'
  if [ "$state" != - ] && ! shows "$log" "$state"; then
    echo "FAIL: $case does not reach its bank state on the RTL"
    echo 1 > "$out/failed"
  fi
  if grep -q "^review .*after its CANCEL" "$log"; then
    echo "FAIL: the RTL reports a drain done after its CANCEL on $case"
    echo 1 > "$out/failed"
  fi

  build "$name"
  replay "$name" "$case" $arguments
  echo "$case on $name: $verdict (expected $expected)"
  if { [ "$verdict" = "BENCH PASS" ] && [ "$expected" = fail ]; } \
     || { [ "$verdict" != "BENCH PASS" ] && [ "$expected" = pass ]; }; then
    echo "FAIL: $name does not give the verdict expected on $case"
    echo 1 > "$out/failed"
  fi
  if [ "$verdict" != "BENCH PASS" ]; then
    echo "  $reason"
  fi
  grep "^review " "$log" | head -8 | sed 's/^/  /'
  if [ "$bad_state" != - ] && ! shows "$log" "$bad_state"; then
    echo "FAIL: $case does not show its fault on $name"
    echo 1 > "$out/failed"
  fi
done
if [ -f "$out/failed" ]; then
  rm -f "$out/failed"
  exit 1
fi
echo "PASS: every case passes on the RTL, and each other input gives its expected verdict"
