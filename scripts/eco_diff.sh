#!/bin/bash
# Writes the patches of eco/ from an edited release 1.2 source tree (see scripts/eco_tree.sh):
# eco/rtl.patch from its rtl/ folder, eco/bench.patch from its tb/ and tests/ folders.
#   scripts/eco_diff.sh TREE [rtl|bench]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
tree=$(cd "${1:?usage: eco_diff.sh TREE [rtl|bench]}" && pwd)
parts=${2:-"rtl bench"}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
for part in $parts; do
    case $part in
        rtl) folders="rtl" ;;
        bench) folders="tb tests" ;;
        *) echo "unknown part $part"; exit 2 ;;
    esac
    rm -rf "$work/a" "$work/b"
    mkdir -p "$work/a" "$work/b"
    for folder in $folders; do
        cp -r "$root/$folder" "$work/a/"
        cp -r "$tree/$folder" "$work/b/"
    done
    # file dates are left out of the headers, so that the patch changes only with the files
    (cd "$work" && diff -ruN a b) > "$work/patch"
    status=$?
    sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*$/\1 \2/' "$work/patch" > "$root/eco/$part.patch"
    if [ $status -gt 1 ]; then
        echo "diff failed for $part"
        exit 1
    fi
    echo "eco/$part.patch: $(grep -c '^+++ ' "$root/eco/$part.patch") files"
done
