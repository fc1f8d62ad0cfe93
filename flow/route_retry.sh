#!/bin/bash
# flow/route_retry.sh LOG TRIES COMMAND...
#
# Runs a stage that routes a changed database again. Where its router stops
# with DRT-1231 (a pin with no access point), the stage runs again with every
# pin that the try names added to NO_ACCESS_PINS, one pin a line, and takes
# the wires of those pins' nets off too (as for the pins listed in the file
# NO_ACCESS_FILE, if set, from the first try), so that the router reaches
# each pin afresh; at most TRIES runs. Run 18's slew-buffer stage stopped so
# in its first iteration, on a scan-enable pin that none of the new buffers'
# nets touched; run 20's final revision named three pins in one try. Any
# other failure, and DRT-1231 only on pins already listed, ends it at once.
set -o pipefail
log=$1
tries=$2
shift 2
# pins known from an earlier run of the same revision, one a line
export NO_ACCESS_PINS=""
if [ -n "$NO_ACCESS_FILE" ]; then
  if [ ! -f "$NO_ACCESS_FILE" ]; then
    echo "route_retry: $NO_ACCESS_FILE is missing"
    exit 1
  fi
  NO_ACCESS_PINS=$(grep -v '^#' "$NO_ACCESS_FILE" | grep -v '^ *$')
fi
for try in $(seq 1 "$tries"); do
  if "$@" 2>&1 | grep --line-buffered -v STA-1212 > "$log"; then
    exit 0
  fi
  pins=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log")
  if [ -z "$pins" ]; then
    tail -20 "$log"
    exit 1
  fi
  added=""
  while IFS= read -r pin; do
    if ! printf '%s\n' "$NO_ACCESS_PINS" | grep -qxF -- "$pin"; then
      NO_ACCESS_PINS="${NO_ACCESS_PINS:+$NO_ACCESS_PINS
}$pin"
      added="$added $pin"
    fi
  done <<< "$pins"
  if [ -z "$added" ]; then
    echo "route_retry: DRT-1231 again on pins that this run already routed again:" $pins
    tail -20 "$log"
    exit 1
  fi
  cp "$log" "$log.try$try"
  echo "route_retry: try $try stopped with DRT-1231 on$added; their nets are routed again in the next"
done
echo "route_retry: DRT-1231 in each of $tries tries"
tail -20 "$log"
exit 1
