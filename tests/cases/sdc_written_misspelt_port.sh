# Misspells drain_read in a copy of the tile's SDC as the hand-off writes it,
# one port to a command.
# usage: sh tests/cases/sdc_written_misspelt_port.sh GOOD.sdc BAD.sdc
set -e
grep -q '\[get_ports {drain_read}\]' "$1"
sed 's/\[get_ports {drain_read}\]/[get_ports {drain_reed}]/' "$1" > "$2"
