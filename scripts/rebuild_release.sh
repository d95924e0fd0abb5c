#!/usr/bin/env bash
# rebuild a release's routed database from its own commit and compare its DEF with the recorded checksum
set -euo pipefail

usage="usage: rebuild_release.sh COMMIT CHECKSUM_FILE OUT_DIR [THREADS]"
commit=${1:?$usage}
checksum_file=${2:?$usage}
out=${3:?$usage}
threads=${4:-8}

repo=$(git rev-parse --show-toplevel)
expected=$(awk '$2 == "6_final.def" { print $1 }' "$checksum_file")
if [ -z "$expected" ]; then
    echo "rebuild: no checksum of 6_final.def in $checksum_file"
    exit 1
fi

# a fresh tree of the commit, with its own build folder
stamp="$out/6_final.sha256"
rm -rf "$out/src" "$out/build" "$stamp"
mkdir -p "$out/src" "$out/build"
git -C "$repo" archive --format=tar "$commit" | tar -x -C "$out/src"
build=$(cd "$out/build" && pwd)

# The tree builds as from a shell, without this build's exported settings.
start=$(date +%s)
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u TOP -u PLATFORM_DIR -u THREADS -u SDC_DIR -u LAYOUT_DIR \
    -u FLOW_HOOKS -u NETLIST make -C "$out/src" BUILD="$build" THREADS="$threads" "$build/layout/6_final.odb" > "$out/make.log" 2>&1 \
    || { tail -30 "$out/make.log"; exit 1; }
elapsed=$(( $(date +%s) - start ))

actual=$(sha256sum "$build/layout/6_final.def" | awk '{ print $1 }')
if [ "$actual" != "$expected" ]; then
    echo "rebuild: FAIL $commit 6_final.def sha256 $actual, expected $expected"
    exit 1
fi
echo "$actual  6_final.def" > "$stamp"
echo "rebuild: PASS $commit 6_final.def sha256 $actual in ${elapsed} s at $threads threads"
