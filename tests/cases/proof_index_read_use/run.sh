#!/bin/sh
# Usage: run.sh [OUT_DIR] [PATCH]. Exits 0 only when both engines prove every assertion.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/proofs/index_read_use}
rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$out/rtl"
patch -s -p0 -d "$out" < "$here/check.patch"
if [ -n "$2" ]; then
  patch -s -p0 -d "$out" < "$2"
fi
cp "$here/cells.v" "$out/"
sed "s#@LIB@#$PDK_ROOT/ihp-sg13g2/libs.ref#" "$here/use.sby" > "$out/use.sby"

cd "$out"

# A bad input is searched by BMC from reset first, because k-induction and pdr can leave a fault that
# needs the whole initial clear undecided.
if [ -n "$2" ] && ! sby -f use.sby bmc > bmc.log 2>&1; then
  grep -E "summary: (engine_0|counterexample|  failed)|DONE" bmc.log
  echo "PROOF FAIL"
  exit 1
fi

if sby -f use.sby kind pdr > use.log 2>&1; then
  grep -E "summary: (successful|engine_0)" use.log
  echo "PROOF PASS"
else
  grep -E "summary: (engine_0|  failed)|DONE" use.log
  echo "PROOF FAIL"
  exit 1
fi
