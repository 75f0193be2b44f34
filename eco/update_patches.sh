#!/bin/bash
# Write eco/r8/rtl.patch and eco/r8/model.patch from the branch that holds the
# drop's source changes, taken against its fork point from the base.
# Usage: eco/update_patches.sh [SOURCE_BRANCH [BASE_BRANCH]]   (r8-source, main)
set -euo pipefail

source_branch=${1:-r8-source}
base_branch=${2:-main}
cd "$(git rev-parse --show-toplevel)"
fork=$(git merge-base "$base_branch" "$source_branch")

# Only the RTL, its unit benches and the model belong to these patches; the
# testbench's changes go into tb.patch of their own.
stray=$(git diff --name-only "$fork" "$source_branch" -- rtl model tb tests design.json \
        | grep -v -E '^(rtl/|model/|tests/units/)' || true)
if [ -n "$stray" ]; then
  echo "$source_branch changes frozen files outside rtl/, model/ and tests/units/:" >&2
  echo "$stray" >&2
  exit 1
fi

mkdir -p eco/r8
git diff --no-color --no-ext-diff --full-index "$fork" "$source_branch" -- rtl tests/units > eco/r8/rtl.patch
git diff --no-color --no-ext-diff --full-index "$fork" "$source_branch" -- model > eco/r8/model.patch
for patch in eco/r8/rtl.patch eco/r8/model.patch; do
  [ -s "$patch" ] || { echo "$patch is empty: $source_branch has no such changes over $base_branch" >&2; exit 1; }
done
echo "patches from $source_branch ($(git rev-parse --short "$source_branch")) against $(git rev-parse --short "$fork"):"
git diff --stat "$fork" "$source_branch" -- rtl tests/units model | tail -1
