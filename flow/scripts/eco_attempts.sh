#!/usr/bin/env bash
# Runs an ECO session (flow/scripts/eco_route.tcl or a copy of it) from its
# routed database until it ends without a pin that lost its access point in
# detailed routing (DRT-1231), ECO_ATTEMPTS times at most. The session
# writes the net of such a pin to ECO_REPORTS/eco_extra_nets.txt and marks
# ECO_REPORTS/eco_restart, and the next attempt routes that net again with
# the edits. Any other failure ends the stage.
# Usage: eco_attempts.sh THREADS SCRIPT
set -u
threads=$1
script=$2
attempts=${ECO_ATTEMPTS:-6}
for attempt in $(seq 1 "$attempts"); do
    rm -f "$ECO_REPORTS/eco_restart"
    ECO_LOG="$ECO_REPORTS/eco_$attempt.log" openroad -no_init -threads "$threads" -exit "$script" > "$ECO_REPORTS/eco_$attempt.log" 2>&1
    status=$?
    cp "$ECO_REPORTS/eco_$attempt.log" "$ECO_REPORTS/eco.log"
    if [ "$status" -eq 0 ]; then
        echo "ECO session: attempt $attempt of $attempts ended cleanly"
        exit 0
    fi
    if [ ! -f "$ECO_REPORTS/eco_restart" ]; then
        tail -20 "$ECO_REPORTS/eco.log"
        echo "ECO session: attempt $attempt failed"
        exit 1
    fi
    echo "ECO session: attempt $attempt stopped on DRT-1231 ($(tail -1 "$ECO_REPORTS/eco_extra_nets.txt")), starting again"
done
echo "ECO session: DRT-1231 in each of $attempts attempts"
exit 1
