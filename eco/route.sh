#!/bin/sh
# Detailed route of the ECO (eco/route.tcl), run again while the router stops on a pin without an access
# point (DRT-1231). Such a pin can lie on a net that the edit did not touch; each new run first removes
# the wires of every net that an earlier run named, so that the router routes those nets again too.
# Usage: route.sh BUILD_FOLDER OPENROAD_COMMAND...
set -u
build=$1
shift
pins=$build/reports/eco_route_pins.txt
mkdir -p $build/logs $build/reports
: > $pins
attempt=1
while [ $attempt -le 4 ]; do
    log=$build/logs/2_route_$attempt.log
    if ECO_RIPUP_PINS=$pins "$@" -log $log eco/route.tcl; then
        echo "eco route: routed in run $attempt; nets routed again for DRT-1231: $(wc -l < $pins)"
        exit 0
    fi
    found=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $log)
    if [ -z "$found" ]; then
        echo "eco route: run $attempt failed, and not on DRT-1231 (see $log)" >&2
        exit 1
    fi
    if printf '%s\n' "$found" | grep -qxF -f $pins; then
        echo "eco route: run $attempt stopped again on a pin whose net was already routed again: $found" >&2
        exit 1
    fi
    echo "eco route: run $attempt stopped on DRT-1231 at $found; its net is routed again"
    printf '%s\n' "$found" >> $pins
    attempt=$((attempt + 1))
done
echo "eco route: still stopping on DRT-1231 after 4 runs" >&2
exit 1
