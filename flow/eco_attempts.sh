#!/bin/bash
# eco_attempts.sh BUILD COMMAND...: the routed database's fix stage, started again from the routed
# database when its detailed router stops on a pin without access (DRT-1231). flow/eco.tcl then
# lists the nets to reroute with that round's own in BUILD/5_3_eco_access_nets.txt and leaves
# BUILD/5_3_eco_access_retry. An attempt that the tool ends by a signal (a crash) starts again
# too: in make-signoff-4 the detailed router crashed in pin access (signal 11) in the top's round 3,
# and the same round, resumed after round 2 in that folder, got through pin access. Any other failure ends
# the stage. Each attempt resumes after the last repair round that an earlier one finished.
build=$1
shift
attempts=5
rm -f "$build/5_3_eco_access_nets.txt" "$build/5_3_eco_resume.txt" "$build/5_3_eco_resume.odb"
for attempt in $(seq 1 $attempts); do
  rm -f "$build/5_3_eco_access_retry"
  "$@"
  code=$?
  if [ $code -eq 0 ]; then
    rm -f "$build/5_3_eco_resume.txt" "$build/5_3_eco_resume.odb"
    exit 0
  fi
  if [ -f "$build/5_3_eco_access_retry" ]; then
    echo "fix stage: attempt $attempt stopped on a pin without access; starting again with the nets listed so far"
  elif [ $code -gt 128 ]; then
    echo "fix stage: attempt $attempt ended by signal $((code - 128)); starting again after the last finished round"
  else
    exit 1
  fi
done
echo "fix stage: $attempts attempts stopped on pins without access or crashed"
exit 1
