# Drops the output delays of drain_data from a copy of the tile's functional
# SDC, which leaves 128 outputs without a delay and unconstrained.
# usage: sh tests/cases/sdc_no_output_delay.sh GOOD.sdc BAD.sdc
set -e
test "$(grep -c '^set_output_delay .*drain_data' "$1")" -eq 2
grep -v '^set_output_delay .*drain_data' "$1" > "$2"
