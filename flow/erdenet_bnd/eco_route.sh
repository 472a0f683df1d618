#!/usr/bin/env bash
# The ECO's detailed route, run again while the router stops on pins without an access point (DRT-1231).
# The ECO rounds send the nets of the changed cells and of their neighbours in one row back to the router. The router
# can still find another cell's pin without an access point for its old wires, and stops within its first minutes.
# Each such pin is written to ECO_ROUTE_PINS, whose nets flow/erdenet_bnd/eco_route.tcl routes again on the next try.
# The arguments are the command that runs eco_route.tcl; ECO_ROUTE_LOG is its log. A stop without DRT-1231, or with
# no pin that an earlier try had not named, fails, as do more than ECO_ROUTE_TRIES tries.
set -u
: "${ECO_ROUTE_LOG:?}" "${ECO_ROUTE_PINS:?}"
tries=${ECO_ROUTE_TRIES:-4}
: > "$ECO_ROUTE_PINS"
for ((try = 1; try <= tries; try++)); do
  if "$@"; then
    echo "eco route: routed on try $try, $(wc -l < "$ECO_ROUTE_PINS") pins named by earlier tries"
    exit 0
  fi
  cp "$ECO_ROUTE_LOG" "${ECO_ROUTE_LOG%.log}_try$try.log"
  pins=$(grep -oE 'DRT-1231\] Pin [^ ]+ does not have access point' "$ECO_ROUTE_LOG" | awk '{print $3}' | sort -u)
  if [ -z "$pins" ]; then
    echo "eco route: try $try failed without DRT-1231 (log ${ECO_ROUTE_LOG%.log}_try$try.log)"
    exit 1
  fi
  new=$(comm -23 <(echo "$pins") <(sort -u "$ECO_ROUTE_PINS"))
  if [ -z "$new" ]; then
    echo "eco route: try $try stopped on DRT-1231 at pins that an earlier try had named: $pins"
    exit 1
  fi
  echo "$new" >> "$ECO_ROUTE_PINS"
  echo "eco route: try $try stopped on DRT-1231 at $(echo "$new" | wc -l) new pins: $(echo $new)"
done
echo "eco route: no route after $tries tries"
exit 1
