# where the power of each signed-off level goes, by cell class and unit, and
# how well its registers are clock gated

SIGNOFF_OUT ?= build/signoff
OWN_OUT ?= build/own
POWER_TILE_SYNTH ?= build/age_tile/synth/synth.v
# a top made by a functional ECO carries the names of both synthesized netlists
POWER_TOP_SYNTH ?= build/age_top/synth/synth.v
POWER_LIMITS := signoff/age_top.limits.toml

.PHONY: power-breakdown power-breakdown-tile power-breakdown-top power-breakdown-selftest

power-breakdown: power-breakdown-tile power-breakdown-top

power-breakdown-tile:
	@mkdir -p $(OWN_OUT)
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_OUT)/age_tile --synth $(POWER_TILE_SYNTH) \
	    --report $(OWN_OUT)/power_tile.rpt > $(OWN_OUT)/power_tile.log 2>&1 || { tail -n 3 $(OWN_OUT)/power_tile.log; exit 1; }
	@tail -n 1 $(OWN_OUT)/power_tile.log

power-breakdown-top:
	@mkdir -p $(OWN_OUT)
	python3 scripts/power_breakdown.py --signoff $(SIGNOFF_OUT)/age_top --synth $(POWER_TOP_SYNTH) \
	    --tile-report $(SIGNOFF_OUT)/age_tile/report.json --limits $(POWER_LIMITS) \
	    --report $(OWN_OUT)/power_top.rpt > $(OWN_OUT)/power_top.log 2>&1 || { tail -n 3 $(OWN_OUT)/power_top.log; exit 1; }
	@tail -n 1 $(OWN_OUT)/power_top.log

# bad inputs
# each case is a copy of the tile's sign-off folder, linked file by file, with
# one file missing or changed
define power_case
	rm -rf $(SELFTEST_OUT)/$(1)
	mkdir -p $(addprefix $(SELFTEST_OUT)/$(1)/age_tile/,power activity layout)
	for file in report.json power/instances.tsv activity/activity.tcl layout/final.v; do \
	    ln -s $(abspath $(SIGNOFF_OUT))/age_tile/$$file $(SELFTEST_OUT)/$(1)/age_tile/$$file; done
	rm $(SELFTEST_OUT)/$(1)/age_tile/$(2)
endef

power-breakdown-selftest:
	$(call power_case,power_no_table,power/instances.tsv)
	$(call expect_failure,power_no_table,power-breakdown-tile SIGNOFF_OUT=$(SELFTEST_OUT)/power_no_table,power breakdown: FAIL cannot read .*instances.tsv)
	$(call power_case,power_torn_activity,activity/activity.tcl)
	sed '100s/ {/ {2.3e+0x/' $(SIGNOFF_OUT)/age_tile/activity/activity.tcl \
	    > $(SELFTEST_OUT)/power_torn_activity/age_tile/activity/activity.tcl
	$(call expect_failure,power_torn_activity,power-breakdown-tile SIGNOFF_OUT=$(SELFTEST_OUT)/power_torn_activity,activity.tcl:100: unparsed line)
	$(call power_case,power_other_total,report.json)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["internal_power_mw"] += 0.5; \
	    json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_OUT)/age_tile/report.json $(SELFTEST_OUT)/power_other_total/age_tile/report.json
	$(call expect_failure,power_other_total,power-breakdown-tile SIGNOFF_OUT=$(SELFTEST_OUT)/power_other_total,internal_power_mw is .* the power table sums to)
