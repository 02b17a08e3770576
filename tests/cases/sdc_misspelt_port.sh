# Misspells drain_read among the inputs that the top drives, in a copy of the
# tile's functional SDC, so that the group silently loses that port.
# usage: sh tests/cases/sdc_misspelt_port.sh GOOD.sdc BAD.sdc
set -e
grep -q 'feed_\* drain_read drain_addr' "$1"
sed 's/feed_\* drain_read drain_addr/feed_* drain_reed drain_addr/' "$1" > "$2"
