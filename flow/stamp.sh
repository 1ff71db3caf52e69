#!/bin/sh
# Content stamps for the flow's stages.
#   stamp.sh check STAMP INPUT...   exit 0 when STAMP holds the inputs' current checksum
#   stamp.sh write STAMP INPUT...   record it after the stage has run
set -eu

action=$1
stamp=$2
shift 2

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 2
  fi
done
sum=$(sha256sum "$@" | sha256sum | cut -d' ' -f1)

case $action in
  check)
    [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]
    ;;
  write)
    mkdir -p "$(dirname "$stamp")"
    echo "$sum" > "$stamp"
    ;;
  *)
    echo "stamp: unknown action $action" >&2
    exit 2
    ;;
esac
