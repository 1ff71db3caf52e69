#!/bin/sh
# The top is placed and routed on the partition's first LEF, and is finished
# with its final one: both must describe the same pins and obstructions.
#   same_lef.sh FIRST FINAL   exit 0 when the two are the same, line for line
set -eu
if [ ! -f "$1" ] || [ ! -f "$2" ]; then
  echo "same_lef: missing $1 or $2" >&2
  exit 2
fi
if ! diff -q "$1" "$2" > /dev/null; then
  echo "same_lef: $2 differs from $1; the top must be placed again on the final LEF:" >&2
  diff "$1" "$2" | head -20 >&2
  exit 1
fi
echo "same_lef: $2 equals $1"
