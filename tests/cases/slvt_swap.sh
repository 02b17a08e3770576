#!/bin/sh
# Moves every RVT cell of a copy of the tile netlist to its SLVT twin, which
# takes the tile far over the SLVT share.
# usage: sh tests/cases/slvt_swap.sh GOOD.v BAD.v
set -e
grep -q '_ASAP7_75t_R ' "$1"
sed -E 's/^( *[A-Za-z0-9]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /' "$1" > "$2"
