# where the power of each signed-off level goes, by cell class and unit, and
# how well its registers are clock gated

SIGNOFF_OUT ?= build/signoff
OWN_OUT ?= build/own
POWER_TILE_SYNTH ?= build/age_tile/synth/synth.v
# a top made by an ECO carries the names of the netlist that its start was
# laid out from, and its spares keep their spare names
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

# where the tile's layout-added cells, hold cells, clock tree power and
# multiplier power come from, in its signed-off layout
# The tile is timed in both modes at SS and FF, with every hold cell's delay
# taken out in a second pass, and its power at TT is taken again with the
# registers' clock pins apart. make -j 4 runs the four timing runs side by side.
TILE_CAUSES_ROUTE ?= $(TILE_ROUTE)
TILE_CAUSES_TABLES ?= $(OWN_OUT)/tile_causes
TILE_CAUSES_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_TIMING_RUNS := $(addprefix tile-paths-,func_ss func_ff shift_ss shift_ff)

.PHONY: tile-causes tile-causes-report tile-clock-power $(TILE_TIMING_RUNS) tile-causes-selftest

tile-causes: $(TILE_TIMING_RUNS) tile-clock-power
	$(MAKE) --no-print-directory tile-causes-report

# $* is the mode and corner, as in func_ss
$(TILE_TIMING_RUNS): tile-paths-%:
	@mkdir -p $(TILE_CAUSES_TABLES)
	TILE_CORNER=$(lastword $(subst _, ,$*)) TILE_DEF=$(SIGNOFF_OUT)/age_tile/layout/final.def \
	    TILE_SPEF=$(SIGNOFF_OUT)/age_tile/parasitics/$(subst ss,SS,$(subst ff,FF,$(lastword $(subst _, ,$*)))).spef \
	    TILE_SDC=constraints/age_tile/$(firstword $(subst _, ,$*)).sdc TILE_LIBERTY_COPIES=$(SIGNOFF_OUT)/age_tile/liberty \
	    TILE_OUT=$(TILE_CAUSES_TABLES)/paths_$* \
	    openroad -threads 1 -no_init -no_splash -exit scripts/tile_paths.tcl > $(TILE_CAUSES_TABLES)/paths_$*.log 2>&1 \
	    || { tail -n 3 $(TILE_CAUSES_TABLES)/paths_$*.log; exit 1; }
	@tail -n 1 $(TILE_CAUSES_TABLES)/paths_$*.log

tile-clock-power:
	@mkdir -p $(TILE_CAUSES_TABLES)
	POWER_DEF=$(SIGNOFF_OUT)/age_tile/layout/final.def POWER_SPEF=$(SIGNOFF_OUT)/age_tile/parasitics/TT.spef \
	    POWER_PORTS=$(SIGNOFF_OUT)/age_tile/power/ports.sdc POWER_ACTIVITY=$(SIGNOFF_OUT)/age_tile/activity/activity.tcl \
	    POWER_TABLE=$(TILE_CAUSES_TABLES)/clock_power.tsv \
	    openroad -threads 1 -no_init -no_splash -exit scripts/tile_clock_power.tcl > $(TILE_CAUSES_TABLES)/clock_power.log 2>&1 \
	    || { tail -n 3 $(TILE_CAUSES_TABLES)/clock_power.log; exit 1; }
	@tail -n 1 $(TILE_CAUSES_TABLES)/clock_power.log

tile-causes-report:
	@mkdir -p $(OWN_OUT)
	python3 scripts/tile_causes.py --signoff $(SIGNOFF_OUT)/age_tile --synth $(POWER_TILE_SYNTH) --route $(TILE_CAUSES_ROUTE) \
	    --lef $(TILE_CAUSES_LEFS) --paths $(TILE_CAUSES_TABLES)/paths --clock-power $(TILE_CAUSES_TABLES)/clock_power.tsv \
	    --report $(OWN_OUT)/tile_causes.rpt > $(OWN_OUT)/tile_causes.log 2>&1 || { tail -n 3 $(OWN_OUT)/tile_causes.log; exit 1; }
	@tail -n 1 $(OWN_OUT)/tile_causes.log

# bad inputs, on the tables of an earlier make tile-causes
# Each case links the tables one by one into its own folder, with one missing
# or changed. The timing case leaves out sign-off's Liberty copies.
TILE_CAUSES_FILES = $(notdir $(wildcard $(TILE_CAUSES_TABLES)/*.tsv))

define tile_causes_case
	rm -rf $(SELFTEST_OUT)/$(1)
	mkdir -p $(SELFTEST_OUT)/$(1)/tile_causes
	test -n "$(TILE_CAUSES_FILES)" || { echo "no tables in $(TILE_CAUSES_TABLES), run make tile-causes first"; exit 1; }
	for file in $(TILE_CAUSES_FILES); do \
	    ln -s $(abspath $(TILE_CAUSES_TABLES))/$$file $(SELFTEST_OUT)/$(1)/tile_causes/$$file; done
	rm $(SELFTEST_OUT)/$(1)/tile_causes/$(2)
endef

tile-causes-selftest:
	$(call tile_causes_case,tile_causes_no_power,clock_power.tsv)
	$(call expect_failure,tile_causes_no_power,tile-causes-report,tile causes: FAIL cannot read .*clock_power.tsv)
	$(call tile_causes_case,tile_causes_torn_hold,paths_func_ss.hold.tsv)
	sed '12s/\t/ /' $(TILE_CAUSES_TABLES)/paths_func_ss.hold.tsv > $(SELFTEST_OUT)/tile_causes_torn_hold/tile_causes/paths_func_ss.hold.tsv
	$(call expect_failure,tile_causes_torn_hold,tile-causes-report,paths_func_ss.hold.tsv:12: unparsed line)
	rm -rf $(SELFTEST_OUT)/tile_paths_no_liberty
	mkdir -p $(SELFTEST_OUT)/tile_paths_no_liberty/signoff/age_tile
	for folder in layout parasitics; do \
	    ln -s $(abspath $(SIGNOFF_OUT))/age_tile/$$folder $(SELFTEST_OUT)/tile_paths_no_liberty/signoff/age_tile/$$folder; done
	mkdir -p $(SELFTEST_OUT)/tile_paths_no_liberty/signoff/age_tile/liberty
	$(call expect_failure,tile_paths_no_liberty,tile-paths-shift_ss SIGNOFF_OUT=$(SELFTEST_OUT)/tile_paths_no_liberty/signoff,no copy of asap7sc7p5t_SEQ_)
