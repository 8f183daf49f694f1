#!/usr/bin/env bash
# ==============================================================================
# eco_run.sh
# ECO stage with retries on pins that the router finds without access
# ==============================================================================
# usage: eco_run.sh LEVEL SCRIPT LOG_NAME
# The detailed router of an ECO round can stop on a pin without an access
# point (DRT-1231), on a net that the round did not touch. The stage is then
# run again from its input with that instance named in an access list,
# so that the nets on it and on its neighbours are routed afresh as well.
# Three attempts at most; any other failure stops at once.
#
# The list (BUILD/eco_access_LOG_NAME.txt) is kept while the stage's input
# database (BUILD/ECO_FROM.odb, route.odb by default) stays the same, so
# that a stage started again, by hand or by a new make, does not repeat an
# attempt that is known to stop: in the release run of commit 3efefd5 a
# second round that was started again would have repeated a 50-minute
# attempt that had stopped on DRT-1231. A new input empties it.

set -u
level=$1
script=$2
name=$3
build=${FLOW_BUILD:-build}/$level
log=$build/logs/$name.log
access=$build/eco_access_$name.txt
mkdir -p "$build/logs"
input=$(sha256sum "$build/${ECO_FROM:-route}.odb" | cut -d' ' -f1) || exit 1
if [ -f "$access" ] && [ "$(cat "$access.input" 2> /dev/null)" = "$input" ]; then
  echo "eco_run: $(grep -c . "$access") instances named by earlier attempts on the same input are kept"
else
  : > "$access"
  echo "$input" > "$access.input"
fi
export ECO_ACCESS=$access
for attempt in 1 2 3; do
  if LEVEL=$level BUILD_DIR=$build FLOW_THREADS=$FLOW_THREADS \
       ${OPENROAD:-openroad} -exit -no_init -threads "$FLOW_THREADS" "$script" > "$log" 2>&1; then
    exit 0
  fi
  cp "$log" "$log.attempt$attempt"
  pins=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ]; then
    tail -20 "$log"
    exit 1
  fi
  while IFS= read -r pin; do
    echo "eco_run: attempt $attempt stopped on $pin"
    printf '%s\n' "${pin%/*}" >> "$access"
  done <<< "$pins"
done
echo "eco_run: three attempts stopped on pins without access"
exit 1
