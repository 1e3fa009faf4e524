#!/bin/bash
# Stage 8 driver: the ECO's phases (flow/eco.tcl), each in an OpenROAD session of its own.
#   flow/eco.sh OPENROAD_COMMAND...
# with RXEQ_BUILD and the stage's settings in the environment. The repair phase routes the
# changed nets once; while violations remain, up to RXEQ_ECO_ROUNDS rounds in all run with
# keep-outs, each in a new session (see flow/eco.tcl); the finish phase writes 8_eco.odb.
# Logs: 8_eco.log (repair), 8_eco_round<N>.log, 8_eco_finish.log.
set -euo pipefail
: "${RXEQ_BUILD:?}"
dir=$(cd "$(dirname "$0")" && pwd)
rpt=$RXEQ_BUILD/8_eco
rounds=${RXEQ_ECO_ROUNDS:-3}
phase() { # phase log command...
  local p=$1 log=$2; shift 2
  if ! RXEQ_ECO_PHASE=$p "$@" "$dir/eco.tcl" > "$log" 2>&1; then tail -30 "$log"; exit 1; fi
}
state() { # key
  local v
  v=$(sed -n "s/^$1 \([0-9][0-9]*\)\$/\1/p" "$rpt.state")
  [ -n "$v" ] || { echo "eco.sh: no $1 in $rpt.state" >&2; exit 1; }
  echo "$v"
}
rm -f "$rpt.route.odb" "$rpt.state" "$rpt"_round*.log
phase repair "$rpt.log" "$@"
while :; do
  v=$(state violations); r=$(state round)
  [ "$v" -gt 0 ] && [ "$r" -lt "$rounds" ] || break
  echo "eco.sh: $v violations after round $r: round $((r + 1))"
  phase round "${rpt}_round$((r + 1)).log" "$@"
done
phase finish "${rpt}_finish.log" "$@"
rm -f "$rpt.route.odb"
v=$(state violations); r=$(state round)
echo "eco.sh: $v violations after round $r"
