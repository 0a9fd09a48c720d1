#!/bin/sh
# Usage: run.sh [OUT_DIR] [PATCH]. Exits 0 only when the proof passes.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/proofs/axi_next_state}
rm -rf "$out"
mkdir -p "$out/gate"
cp "$root/rtl/stq_pkg.sv" "$out/"
git -C "$root" show b607c2f:rtl/stq_axi_wr.sv > "$out/old.sv"
mkdir -p "$out/gate/rtl"
cp "$root/rtl/stq_axi_wr.sv" "$out/gate/rtl/"
if [ -n "$2" ]; then
  patch -s -p0 -d "$out/gate" < "$2"
fi
python3 "$here/prepare.py" "$out/old.sv" "$out/gold.sv"
python3 "$here/prepare.py" "$out/gate/rtl/stq_axi_wr.sv" "$out/gate.sv"
cp "$here/equiv.ys" "$out/"

cd "$out"
if yosys -q -l equiv.log equiv.ys > /dev/null 2>&1 && grep -q "Equivalence successfully proven" equiv.log; then
  echo "PROOF PASS: $(grep -m1 -o 'Found [0-9]* \$equiv cells' equiv.log), all proven"
else
  grep -E "Unproven|ERROR" equiv.log | head -4
  echo "PROOF FAIL"
  exit 1
fi
