#!/bin/sh
# Usage: run.sh [OUT_DIR] [PATCH]. Exits 0 only when the proof passes.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/proofs/probe_read_unreset}
patch=${2:-$here/mutant.patch}
rm -rf "$out"
mkdir -p "$out/gate"
cp -r "$root/rtl" "$out/gate/rtl"
patch -s -p0 -d "$out/gate" < "$patch"
cp "$here/step.sby" "$out/"

cd "$out"
sh "$here/step.sh" "$root/rtl" gold
sh "$here/step.sh" gate/rtl gate

# A port present in one bank only would leave it unchecked.
for name in gold gate; do
  awk -v top="module \\\\$name" '$0 == top {on = 1} on && /^end$/ {on = 0} on && /^ *wire .*(input|output) /{print $NF}' \
    $name.il | sort > $name.ports
done
if ! cmp -s gold.ports gate.ports; then
  diff gold.ports gate.ports
  echo "PROOF FAIL: the banks' ports differ"
  exit 1
fi

if sby -f step.sby > step.log 2>&1; then
  echo "PROOF PASS: $(tail -2 step.log | head -1)"
else
  tail -4 step.log
  echo "PROOF FAIL"
  exit 1
fi
