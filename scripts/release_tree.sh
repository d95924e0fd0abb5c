#!/usr/bin/env bash
# run make targets in a clone of an earlier commit, with a build folder of its own
set -euo pipefail

usage="usage: release_tree.sh COMMIT OUT_DIR TARGET [MAKE_ARGS...]"
commit=${1:?$usage}
out=${2:?$usage}
target=${3:?$usage}
shift 3

# The clone is kept while it stands at the commit, so that later targets find
# the earlier ones' results. A release whose flow rebuilds an older release
# from git needs a repository around it, which an archive would not give.
repo=$(git rev-parse --show-toplevel)
wanted=$(git -C "$repo" rev-parse "$commit^{commit}")
if [ ! -d "$out/src/.git" ] || [ "$(git -C "$out/src" rev-parse HEAD)" != "$wanted" ]; then
    rm -rf "$out/src"
    mkdir -p "$out"
    git clone --quiet --shared --no-checkout "$repo" "$out/src"
    git -C "$out/src" -c advice.detachedHead=false checkout --quiet --detach "$wanted"
fi
# The tree's sign-off configurations name their files under build/ in the
# tree, so its build folder is linked there.
mkdir -p "$out/build"
ln -sfn ../build "$out/src/build"

# The tree builds as from a shell, without this build's exported settings.
echo "release tree: make $target $* in a clone of $commit, build folder $out/build"
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u TOP -u PLATFORM_DIR -u THREADS -u SDC_DIR -u LAYOUT_DIR \
    -u FLOW_HOOKS -u NETLIST -u BUILD make -C "$out/src" "$target" "$@"
