#!/bin/sh
# Renames the stall register in a copy of the top netlist, so that the flat
# timing check finds no start point for its stall group.
# usage: sh tests/cases/renamed_stall.sh GOOD.v BAD.v
set -e
grep -q 'u_feeder\.stall_q' "$1"
sed 's/u_feeder\.stall_q/u_feeder.stall_moved_q/g' "$1" > "$2"
