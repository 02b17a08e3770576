# Raises the shard buffer SRAMs by 10 nm in a copy of the top's settings, off
# the row grid and with their pins between M4 tracks.
# usage: sh tests/cases/sram_off_grid.sh GOOD.tcl BAD.tcl
set -e
grep -q '^set sram_y 2.16$' "$1"
sed 's/^set sram_y 2.16$/set sram_y 2.17/' "$1" > "$2"
