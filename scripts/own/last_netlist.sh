#!/bin/bash
# Last netlist of a level's flow

set -eu
results=$1
output=$2
here=$(dirname "$0")

# Take the newest of the final netlist and the layout databases
# A rerun that has not reached the final stage leaves an older final netlist behind, which no longer counts.
newest=$(ls -t "$results"/final.v "$results"/6_final.v "$results"/5_route.odb "$results"/4_cts.odb "$results"/3_place.odb 2> /dev/null | head -n 1 || true)
if [ -z "$newest" ]; then
  echo "last netlist: $results holds no final netlist and no layout database"
  exit 1
fi
if [ "${newest##*.}" = v ]; then
  cp "$newest" "$output"
  echo "last netlist: $newest"
  exit 0
fi

# Write the netlist from the database in the router, which alone reads it
echo "last netlist: written from $newest"
if [ -z "${DATABASE_COMMAND:-}" ]; then
  echo "last netlist: no command to read $newest (DATABASE_COMMAND)"
  exit 1
fi
NETLIST_DATABASE="$newest" NETLIST_OUT="$output" \
  $DATABASE_COMMAND "$here/db_netlist.tcl" > "$output.log" 2>&1 || { tail -20 "$output.log"; exit 1; }
grep '^netlist:' "$output.log"
