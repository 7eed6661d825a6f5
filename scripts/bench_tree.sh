#!/bin/bash
# Lays out the project's bench: a copy of the released bench and test cases (tb/ and tests/, which stay
# equal to the released ones) with bench/bench.patch applied, the runs and cases that the released bench
# lacks. The committed files stay as they are.
#   scripts/bench_tree.sh OUT
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: bench_tree.sh OUT}
rm -rf "$out"
mkdir -p "$out"
cp -r "$root/tb" "$root/tests" "$out/"
patch -p1 -s --no-backup-if-mismatch -d "$out" < "$root/bench/bench.patch"
# the bench's run script builds from the project's RTL
ln -s "$root/rtl" "$out/rtl"
