#!/usr/bin/env bash
# The ECO's detailed route, run again while the router stops on pins without an access point (DRT-1231).
# The ECO rounds send the nets of the changed cells and of their neighbours in one row back to the router. The router
# can still find another cell's pin without an access point for its old wires and stop, in the fifth pass 67 minutes
# in, in its third pass over the die, at the scan enable pin of a register 1.6 um below and 1.1 um beside a new hold
# buffer.
# Each such pin is written to ECO_ROUTE_PINS, whose nets flow/erdenet_bnd/eco_route.tcl routes again on the next try.
# The arguments are the command that runs eco_route.tcl; ECO_ROUTE_LOG is its log. A stop without DRT-1231, or with
# no pin that an earlier try had not named, fails, as do more than ECO_ROUTE_TRIES tries.
# A stop can come an hour in, so the pins stay for a later run of the stage on the same database ECO_ROUTE_INPUT: the
# list is kept only while the hash of that database, its first line, still matches.
# Each try of the fifth pass stopped at other pins in the router's third pass (two tries, one pin and two, about an
# hour each), so once the list names a pin, every try routes every signal net afresh but the clock nets
# (ECO_ROUTE_EVERY_NET=1 for eco_route.tcl), as the full route does, which has never stopped on DRT-1231.
set -u -o pipefail
: "${ECO_ROUTE_LOG:?}" "${ECO_ROUTE_PINS:?}" "${ECO_ROUTE_INPUT:?}"
tries=${ECO_ROUTE_TRIES:-4}
input="# input $(sha256sum < "$ECO_ROUTE_INPUT" | cut -c1-64)" || exit 1
if [ "$(head -n 1 "$ECO_ROUTE_PINS" 2>/dev/null)" = "$input" ]; then
  echo "eco route: $(($(wc -l < "$ECO_ROUTE_PINS") - 1)) pins kept from an earlier run on the same database"
else
  echo "$input" > "$ECO_ROUTE_PINS"
fi
for ((try = 1; try <= tries; try++)); do
  if [ "$(wc -l < "$ECO_ROUTE_PINS")" -gt 1 ]; then
    export ECO_ROUTE_EVERY_NET=1
    echo "eco route: try $try routes every signal net afresh but the clock nets"
  else
    export ECO_ROUTE_EVERY_NET=0
  fi
  if "$@"; then
    echo "eco route: routed on try $try, $(($(wc -l < "$ECO_ROUTE_PINS") - 1)) pins named by earlier tries or runs"
    exit 0
  fi
  cp "$ECO_ROUTE_LOG" "${ECO_ROUTE_LOG%.log}_try$try.log"
  pins=$(grep -oE 'DRT-1231\] Pin [^ ]+ does not have access point' "$ECO_ROUTE_LOG" | awk '{print $3}' | sort -u)
  if [ -z "$pins" ]; then
    echo "eco route: try $try failed without DRT-1231 (log ${ECO_ROUTE_LOG%.log}_try$try.log)"
    exit 1
  fi
  new=$(comm -23 <(echo "$pins") <(tail -n +2 "$ECO_ROUTE_PINS" | sort -u))
  if [ -z "$new" ]; then
    echo "eco route: try $try stopped on DRT-1231 at pins that an earlier try had named: $pins"
    exit 1
  fi
  echo "$new" >> "$ECO_ROUTE_PINS"
  echo "eco route: try $try stopped on DRT-1231 at $(echo "$new" | wc -l) new pins: $(echo $new)"
done
echo "eco route: no route after $tries tries"
exit 1
