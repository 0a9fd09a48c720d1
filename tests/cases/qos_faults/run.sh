#!/bin/sh
# Usage: run.sh [OUT_DIR] [FAULT...]. Runs the write QoS runs of the testbench on the sources (rtl/ and tb/) and
# on each fault patch of this folder applied to them. Exits 0 only when every run passes on the sources and each
# fault fails the runs that its row names. KEEP=1 reuses the
# testbenches already built in OUT_DIR.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/qos_faults}
shift $(( $# > 0 ? 1 : 0 ))
python=${PYTHON_EXE:-python3}
jobs=${JOBS:-2}
timeout=${TIMEOUT:-600}
runs="qos_values qos_urgency qos_registers qos_resets"

# FAULTS
# Patch and the runs that must fail on it; the other runs may go either way.
table="
awqos_not_held    qos_urgency
level_greater     qos_registers,qos_urgency
qos_kept_at_reset qos_resets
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
  echo "FAIL: no fault named $*"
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
# The sources, then the fault patch when one is named, and the testbench.
build() {
  copy=$1
  if [ -x "$out/$copy/obj/stq_tb" ]; then
    return
  fi
  rm -rf "$out/$copy"
  mkdir -p "$out/$copy/src"
  cp -r "$root/rtl" "$root/tb" "$out/$copy/src/"
  if [ "$copy" != release ] && ! patch -s -p1 -d "$out/$copy/src" < "$here/$copy.patch"; then
    echo "FAIL: $copy.patch does not apply"
    exit 1
  fi
  sources=$(echo "$design $bench" | sed -E "s#(^| )(rtl|tb)/#\\1$out/$copy/src/\\2/#g")
  if ! verilator --binary --timing -Wno-fatal --top-module stq_tb --timescale 1ns/1ps -DFUNCTIONAL \
      -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir "$out/$copy/obj" -o stq_tb \
      $models $sources > "$out/$copy/build.log" 2>&1; then
    tail -20 "$out/$copy/build.log"
    echo "FAIL: the testbench of $copy does not build"
    exit 1
  fi
}

# A run's verdict is its last BENCH line, or none when it crashed or ran out of time.
run() {
  copy=$1
  name=$2
  log=$out/$copy/$name.log
  status=0
  timeout "$timeout" "$out/$copy/obj/stq_tb" +verilator+seed+1 +test="$name" +period_ns=7.518 > "$log" 2>&1 || status=$?
  verdict=$(grep -E -o '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ -z "$verdict" ]; then
    verdict="no verdict (exit $status)"
  fi
  reason=$(grep -E -m 1 '^ERROR' "$log" | cut -c1-240)
}

[ -n "$KEEP" ] || rm -rf "$out"
mkdir -p "$out"
rm -f "$out/failed"

build release
for name in $runs; do
  run release "$name"
  echo "$name on the sources: $verdict"
  grep -E -m 1 'write addresses checked for AWQOS' "$log" | sed 's/^/  /'
  if [ "$verdict" != "BENCH PASS" ]; then
    echo "  $reason"
    echo "FAIL: the sources fail $name"
    echo 1 > "$out/failed"
  fi
done

echo "$table" | while read -r fault failing; do
  [ -n "$fault" ] || continue
  build "$fault"
  for name in $runs; do
    run "$fault" "$name"
    case ",$failing," in
      *",$name,"*) expected="BENCH FAIL" ;;
      *) expected="either" ;;
    esac
    echo "$name on $fault: $verdict (expected $expected)"
    if [ "$verdict" != "BENCH PASS" ]; then
      echo "  $reason"
    fi
    if [ "$expected" = "BENCH FAIL" ] && [ "$verdict" != "BENCH FAIL" ]; then
      echo "FAIL: $fault does not fail $name"
      echo 1 > "$out/failed"
    fi
  done
done
if [ -f "$out/failed" ]; then
  rm -f "$out/failed"
  exit 1
fi
echo "PASS: every write QoS run passes on the sources, and each fault fails the runs of its row"
