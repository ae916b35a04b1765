#!/usr/bin/env bash
# Runs the top's reroute session until the router no longer stops on a pin without an access point. Exit code 3
# from the session means that it listed one more net whose wire must go (see flow/top_eco_route.tcl).
set -u
rm -f "$BUILD_DIR/eco_route_nets.txt"
for attempt in 1 2 3 4 5 6; do
  "$@"
  status=$?
  if [ "$status" -ne 3 ]; then
    exit "$status"
  fi
  echo "reroute: session $attempt stopped on a pin without access, starting again"
done
echo "reroute: still stopping after $attempt sessions"
exit 1
