# every result is rebuilt from committed files into build/
# stages are redone when the content of their inputs changes (see mk/stamp.mk)

.PHONY: all test model synth place check early ci signoff clean

all: test

include mk/stamp.mk
include tools/sim.mk
include tools/synth.mk
include tools/equiv.mk
include tools/pnr.mk
include tools/route.mk
include tools/crosstalk.mk
include tools/clock.mk
include tools/noise.mk
include tools/flat.mk
include tools/eco.mk
include tools/handoff.mk
include tools/own_sim.mk
include model/model.mk
include mk/checks.mk
include mk/own_checks.mk
include mk/power.mk

clean:
	rm -rf build/*
