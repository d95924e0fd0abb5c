#!/usr/bin/env bash
# rebuild a release's routed database from its own commit and compare its DEF with the recorded checksum
set -euo pipefail

usage="usage: rebuild_release.sh COMMIT CHECKSUM_FILE OUT_DIR TARGET DEF [THREADS]"
commit=${1:?$usage}
checksum_file=${2:?$usage}
out=${3:?$usage}
target=${4:?$usage}
def=${5:?$usage}
threads=${6:-8}

# target and DEF are paths inside the rebuilt tree's build folder
def_name=$(basename "$def")
repo=$(git rev-parse --show-toplevel)
expected=$(awk -v name="$def_name" '$2 == name { print $1 }' "$checksum_file")
if [ -z "$expected" ]; then
    echo "rebuild: no checksum of $def_name in $checksum_file"
    exit 1
fi

# A shared clone of the commit with its own build folder. A release whose
# flow rebuilds an older release from git needs a repository around it, which
# an archive would not give.
stamp="$out/${def_name%.def}.sha256"
rm -rf "$out/src" "$out/build" "$stamp"
mkdir -p "$out/build"
git clone --quiet --shared --no-checkout "$repo" "$out/src"
git -C "$out/src" -c advice.detachedHead=false checkout --quiet --detach "$commit"
build=$(cd "$out/build" && pwd)

# The tree builds as from a shell, without this build's exported settings.
start=$(date +%s)
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u TOP -u PLATFORM_DIR -u THREADS -u SDC_DIR -u LAYOUT_DIR \
    -u FLOW_HOOKS -u NETLIST make -C "$out/src" BUILD="$build" THREADS="$threads" "$build/$target" > "$out/make.log" 2>&1 \
    || { tail -30 "$out/make.log"; exit 1; }
elapsed=$(( $(date +%s) - start ))

actual=$(sha256sum "$build/$def" | awk '{ print $1 }')
if [ "$actual" != "$expected" ]; then
    echo "rebuild: FAIL $commit $def sha256 $actual, expected $expected"
    exit 1
fi
echo "$actual  $def_name" > "$stamp"
echo "rebuild: PASS $commit $def sha256 $actual in ${elapsed} s at $threads threads"
