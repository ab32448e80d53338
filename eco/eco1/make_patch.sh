#!/usr/bin/env bash
# ============================================================================
# make_patch.sh : writes a unified diff of a frozen folder against its copy
# ============================================================================
# Usage: make_patch.sh FROZEN COPY. Paths in the diff are a/FROZEN/... and
# b/FROZEN/..., for patch -p1 in the copy's parent, with no dates.
set -euo pipefail
frozen=$1
copy=$2
status=0
for f in $(cd "$copy" && find . -type f | sort) ; do
  f=${f#./}
  if [ -e "$frozen/$f" ]; then
    diff -u --label "a/$frozen/$f" --label "b/$frozen/$f" "$frozen/$f" "$copy/$f" || status=$?
  else
    diff -u --label /dev/null --label "b/$frozen/$f" /dev/null "$copy/$f" || status=$?
  fi
  [ "$status" -le 1 ] || { echo "make_patch: diff failed on $f" >&2; exit 2; }
  status=0
done
