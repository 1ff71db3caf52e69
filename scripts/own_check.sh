#!/bin/sh
# Run one of the project's own checks. A failure listed in signoff/pending under the
# check's key is reported as open and does not stop the build; any other failure does.
key="$1"
shift
if "$@"; then
  echo "OWN PASS: $key"
  exit 0
fi
if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
  echo "OWN OPEN: $key (listed in signoff/pending: $(grep "^$key[[:space:]]" signoff/pending | sed 's/^[^[:space:]]*[[:space:]]*//'))"
  exit 0
fi
echo "OWN FAIL: $key"
exit 1
