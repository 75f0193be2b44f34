#!/bin/bash
# Write eco/r8/tb.patch from the branch that holds the drop's testbench
# changes, taken against its fork point from the base.
# Usage: eco/update_tb_patch.sh [SOURCE_BRANCH [BASE_BRANCH]]   (r8tb, main)
set -euo pipefail

source_branch=${1:-r8tb}
base_branch=${2:-main}
cd "$(git rev-parse --show-toplevel)"
fork=$(git merge-base "$base_branch" "$source_branch")

mkdir -p eco/r8
git diff --no-color --no-ext-diff --full-index "$fork" "$source_branch" -- tb > eco/r8/tb.patch
if [ ! -s eco/r8/tb.patch ]; then
  echo "eco/r8/tb.patch is empty: $source_branch has no testbench changes over $base_branch" >&2
  exit 1
fi
echo "tb.patch from $source_branch ($(git rev-parse --short "$source_branch")) against $(git rev-parse --short "$fork"):"
git diff --stat "$fork" "$source_branch" -- tb | tail -1
