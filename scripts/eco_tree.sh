#!/bin/bash
# Lays out the release 1.2 source tree: a copy of the frozen RTL, bench and test cases with the
# patches of eco/ applied (eco/rtl.patch, then eco/bench.patch). The committed files stay as they are.
#   scripts/eco_tree.sh OUT
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:?usage: eco_tree.sh OUT}
rm -rf "$out"
mkdir -p "$out"
cp -r "$root/rtl" "$root/tb" "$root/tests" "$out/"
for patch in rtl bench; do
    if [ -s "$root/eco/$patch.patch" ]; then
        patch -p1 -s --no-backup-if-mismatch -d "$out" < "$root/eco/$patch.patch"
    fi
done
