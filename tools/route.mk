LAYPNR ?= laypnr
KLAYOUT ?= klayout
PNR_THREADS ?= 8
ROUTE_TOOL_WORDS := $(shell $(LAYPNR) -version 2>/dev/null)
ROUTE_COMMON := $(PNR_COMMON) flow/common/layout.tcl

# options of laypnr's own that the stage scripts take from the environment
TOP_CTS_OPTIONS := -max_skew 30 -max_slew 50
# the repair timed with coupling on the routed design (layout_hooks.tcl)
TILE_COUPLING_REPAIR := -area_per_period 10 -fill_share 0.01 -rounds 3 -port_buffers 0
TOP_COUPLING_REPAIR := -area_per_period 20 -fill_share 0.01 -rounds 6 -port_buffers 1

# $(call route_stage,LEVEL,NAME,SCRIPT,OUTPUT,INPUTS,ENVIRONMENT)
# One layout session on one stage script under build/LEVEL/route. The stage is
# redone when the content of its inputs, scripts or environment changes.
define route_stage
build/$(1)/route/$(4): build/$(1)/route/stamps/$(2).stamp
	@mkdir -p build/$(1)/route/logs
	$(6) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit flow/$(1)/$(3).tcl \
	    > build/$(1)/route/logs/$(2).log 2>&1 || { tail -n 20 build/$(1)/route/logs/$(2).log; exit 1; }

$(eval $(call content_stamp,build/$(1)/route/stamps/$(2).stamp,$(5) flow/$(1)/$(3).tcl flow/$(1)/route_settings.tcl flow/$(1)/settings.tcl $(ROUTE_COMMON),$(ROUTE_TOOL_WORDS) $(6)))
endef

# $(call route_gds,LEVEL,LEFS,GDS)
# The routed DEF streamed with the cells' layouts. fakeram has no layout and
# stays a black box.
define route_gds
build/$(1)/route/final.gds: build/$(1)/route/stamps/gds.stamp
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd tech=$(ROUTE_LYT) -rd top=$(1) \
	    -rd def=build/$(1)/route/final.def -rd lefs="$(abspath $(2))" -rd gds="$(abspath $(3))" -rd empty='fakeram.*' \
	    -rd out=$$@ > build/$(1)/route/logs/gds.log 2>&1 || { tail -n 20 build/$(1)/route/logs/gds.log; exit 1; }

$(eval $(call content_stamp,build/$(1)/route/stamps/gds.stamp,build/$(1)/route/final.def flow/common/merge_gds.py $(2) $(3),$(shell $(KLAYOUT) -v 2>/dev/null)))
endef

ASAP7 := $(FLOW_HOME)/platforms/asap7
ROUTE_LYT := $(ASAP7)/KLayout/asap7.lyt
ROUTE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ROUTE_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# After the repairs, hold ends that miss with the clock nets' coupling are
# padded and the noise victims cured, one session per corner as the clock
# coupling check times them, in two runs (flow/common/cure.tcl).
CURE_INPUTS := flow/common/cure.tcl flow/common/eco.tcl tools/cure_hooks.tcl tools/clock_coupling_core.tcl
CURE_HOOKS := CURE_HOOKS=$(CURDIR)/tools/cure_hooks.tcl

# tile
TILE_ROUTE := build/age_tile/route
# the tile's tree is built by its own script, without the tree builder
$(eval $(call route_stage,age_tile,cts,cts,cts.odb,$(TILE)/placed.odb flow/age_tile/clock_tree.tcl scripts/tile_clock_tree.tcl flow/age_tile/quiet_nets.tcl flow/common/quiet_nets.tcl $(TILE_SDC),))
$(eval $(call route_stage,age_tile,route,route,route.odb,$(TILE_ROUTE)/cts.odb $(TILE_SDC),))
$(eval $(call route_stage,age_tile,eco,eco,eco.odb,$(TILE_ROUTE)/route.odb flow/common/eco.tcl flow/common/spares.tcl flow/age_tile/spares.tcl $(TILE_SDC),COUPLING_REPAIR="$(TILE_COUPLING_REPAIR)"))

# The tile is timed with the coupling estimate and the windows that the top
# delivers at its ports (tools/windows.mk), and the ends that miss are cured
# before fill.
include tools/windows.mk
TILE_WINDOWS_INPUTS := flow/common/eco.tcl $(TILE_WINDOWS_FILE) tools/windows_hooks.tcl
$(eval $(call route_stage,age_tile,windows,windows,windows.odb,$(TILE_ROUTE)/eco.odb $(TILE_WINDOWS_INPUTS) $(TILE_SDC),WINDOWS_HOOKS=$(CURDIR)/tools/windows_hooks.tcl WINDOWS_FILE=$(TILE_WINDOWS_FILE) LAYOUT_THREADS=$(PNR_THREADS)))
$(eval $(call route_stage,age_tile,finish,finish,final.odb,$(TILE_ROUTE)/windows.odb flow/age_tile/fill.json $(TILE_SDC),FINISH_FROM=windows))
$(eval $(call route_stage,age_tile,views_ss,views,age_tile_ss.lib,$(TILE_ROUTE)/final.odb $(TILE_SDC),CORNER=ss))
$(eval $(call route_stage,age_tile,views_ff,views,age_tile_ff.lib,$(TILE_ROUTE)/final.odb $(TILE_SDC),CORNER=ff))
$(eval $(call route_stage,age_tile,views_tt,views,age_tile_tt.lib,$(TILE_ROUTE)/final.odb $(TILE_SDC),CORNER=tt))
$(eval $(call route_gds,age_tile,$(ROUTE_LEFS),$(ROUTE_GDS)))
$(TILE_ROUTE)/final.def $(TILE_ROUTE)/final.v $(TILE_ROUTE)/final.spef $(TILE_ROUTE)/age_tile.lef: $(TILE_ROUTE)/final.odb

.PHONY: cts-tile route-tile eco-tile windows-tile gds-tile views-tile layout
cts-tile: $(TILE_ROUTE)/cts.odb
route-tile: $(TILE_ROUTE)/route.odb
eco-tile: $(TILE_ROUTE)/eco.odb
windows-tile: $(TILE_ROUTE)/windows.odb
gds-tile: $(TILE_ROUTE)/final.gds
TILE_ROUTE_VIEWS := $(TILE_ROUTE)/age_tile.lef $(addprefix $(TILE_ROUTE)/age_tile_,ss.lib ff.lib tt.lib)
views-tile: $(TILE_ROUTE_VIEWS) $(TILE_ROUTE)/final.v

# top
TOP_ROUTE := build/age_top/route
TOP_ROUTE_INPUTS := $(TILE_ROUTE_VIEWS) $(TOP_SDC)
# the trunk, SRAM clocks and the tree report are scripts of their own that the
# tree stage sources
TOP_CLOCK_INPUTS := flow/age_top/clock_tree.tcl flow/age_top/sram_clocks.tcl flow/age_top/clock_report.tcl \
    flow/age_top/quiet_nets.tcl flow/common/quiet_nets.tcl
$(eval $(call route_stage,age_top,cts,cts,cts.odb,$(TOP)/placed.odb $(TOP_CLOCK_INPUTS) $(TOP_ROUTE_INPUTS),CTS_OPTIONS="$(TOP_CTS_OPTIONS)"))
$(eval $(call route_stage,age_top,route,route,route.odb,$(TOP_ROUTE)/cts.odb $(TOP_ROUTE_INPUTS),COUPLING_REPAIR="$(TOP_COUPLING_REPAIR)"))
$(eval $(call route_stage,age_top,eco,eco,eco.odb,$(TOP_ROUTE)/route.odb flow/common/eco.tcl flow/common/spares.tcl flow/age_top/spares.tcl $(TOP_ROUTE_INPUTS),COUPLING_REPAIR="$(TOP_COUPLING_REPAIR)"))
$(eval $(call route_stage,age_top,cure1_ff,cure,cure1_ff.tsv,$(TOP_ROUTE)/eco.odb $(CURE_INPUTS) $(TOP_ROUTE_INPUTS),CURE_CORNER=ff CURE_FROM=eco CURE_TO=cure1 $(CURE_HOOKS)))
$(eval $(call route_stage,age_top,cure1,cure,cure1.odb,$(TOP_ROUTE)/eco.odb $(TOP_ROUTE)/cure1_ff.tsv $(CURE_INPUTS) $(wildcard flow/age_top/noise_cures.tsv) $(TOP_ROUTE_INPUTS),CURE_CORNER=ss CURE_FROM=eco CURE_TO=cure1 $(CURE_HOOKS)))
$(eval $(call route_stage,age_top,cure_ff,cure,cure_ff.tsv,$(TOP_ROUTE)/cure1.odb $(CURE_INPUTS) $(TOP_ROUTE_INPUTS),CURE_CORNER=ff CURE_FROM=cure1 CURE_TO=cure CURE_NOISE=0 $(CURE_HOOKS)))
$(eval $(call route_stage,age_top,cure,cure,cure.odb,$(TOP_ROUTE)/cure1.odb $(TOP_ROUTE)/cure_ff.tsv $(CURE_INPUTS) $(TOP_ROUTE_INPUTS),CURE_CORNER=ss CURE_FROM=cure1 CURE_TO=cure CURE_NOISE=0 $(CURE_HOOKS)))
# the register ring's frame change, metal only, on the routed release 1.8 top
$(eval $(call route_stage,age_top,frame_eco,frame_eco,frame_eco.odb,$(TOP_ROUTE)/cure.odb flow/common/eco.tcl flow/common/functional_eco.tcl flow/common/spare_eco.tcl $(TOP_ROUTE_INPUTS),))
$(eval $(call route_stage,age_top,finish,finish,final.odb,$(TOP_ROUTE)/frame_eco.odb flow/age_top/fill.json $(TOP_ROUTE_INPUTS),FINISH_FROM=frame_eco))
$(eval $(call route_stage,age_top,views_ss,views,age_top_ss.lib,$(TOP_ROUTE)/final.odb $(TOP_ROUTE_INPUTS),CORNER=ss))
$(eval $(call route_stage,age_top,views_ff,views,age_top_ff.lib,$(TOP_ROUTE)/final.odb $(TOP_ROUTE_INPUTS),CORNER=ff))
$(eval $(call route_stage,age_top,views_tt,views,age_top_tt.lib,$(TOP_ROUTE)/final.odb $(TOP_ROUTE_INPUTS),CORNER=tt))
$(eval $(call route_gds,age_top,$(ROUTE_LEFS) $(ASAP7)/lef/fakeram_256x64.lef $(TILE_ROUTE)/age_tile.lef,$(ROUTE_GDS) $(TILE_ROUTE)/final.gds))
$(TOP_ROUTE)/final.def $(TOP_ROUTE)/final.v $(TOP_ROUTE)/final.spef $(TOP_ROUTE)/age_top.lef: $(TOP_ROUTE)/final.odb

.PHONY: cts-top route-top eco-top cure-top gds-top views-top
cts-top: $(TOP_ROUTE)/cts.odb
route-top: $(TOP_ROUTE)/route.odb
eco-top: $(TOP_ROUTE)/eco.odb
cure-top: $(TOP_ROUTE)/cure.odb
gds-top: $(TOP_ROUTE)/final.gds
views-top: $(TOP_ROUTE)/age_top.lef $(addprefix $(TOP_ROUTE)/age_top_,ss.lib ff.lib tt.lib) $(TOP_ROUTE)/final.v

# both levels to GDS and timing views, the tile first since the top reads its views and layout
layout: gds-tile views-tile gds-top views-top synth-top

# the tile's clock tree on the routed database, and the same report on a tree
# that misses one register, which must fail
CLOCK_TREE_SELFTEST_REGISTER ?= drain_data[5]$$_DFF_P_
.PHONY: clock-tree-tile clock-tree-tile-selftest
clock-tree-tile: $(TILE_ROUTE)/final.odb
	LAYOUT_THREADS=$(PNR_THREADS) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit scripts/tile_clock_tree.tcl \
	    > $(TILE_ROUTE)/logs/clock_tree.log 2>&1 || { tail -n 5 $(TILE_ROUTE)/logs/clock_tree.log; exit 1; }
	@tail -n 3 $(TILE_ROUTE)/reports/clock_tree_final.rpt

clock-tree-tile-selftest: $(TILE_ROUTE)/final.odb
	@rm -f $(TILE_ROUTE)/reports/clock_tree_selftest.rpt
	@CLOCK_TREE_CUT='$(CLOCK_TREE_SELFTEST_REGISTER)' CLOCK_TREE_REPORT=$(TILE_ROUTE)/reports/clock_tree_selftest.rpt \
	    LAYOUT_THREADS=$(PNR_THREADS) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit scripts/tile_clock_tree.tcl \
	    > $(TILE_ROUTE)/logs/clock_tree_selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "clock-tree-tile-selftest: a tree without the clock of $(CLOCK_TREE_SELFTEST_REGISTER) passed"; exit 1; fi; \
	if ! grep -q "the tree reaches [0-9]* of [0-9]* register clock pins" $(TILE_ROUTE)/logs/clock_tree_selftest.log; then \
	    echo "clock-tree-tile-selftest: the report failed, but not on the missing register"; tail -n 5 $(TILE_ROUTE)/logs/clock_tree_selftest.log; exit 1; fi; \
	echo "clock-tree-tile-selftest: failed as expected: $$(grep -o 'the tree reaches .*' $(TILE_ROUTE)/logs/clock_tree_selftest.log)"

# floorplan, scan and utilization checks on the routed design before fill,
# the database that finish reads ($(3))
define routed_check
check-routed-$(2): build/$(1)/route/$(3).odb
	CHECK_LEVEL=$(1) CHECK_STAGE=routed CHECK_DB=build/$(1)/route/$(3).odb $(LAYPNR) -threads 1 -no_init -exit \
	    scripts/check_placed.tcl > build/$(1)/route/logs/check.log 2>&1; status=$$$$?; \
	    grep -E '^(PASS|FAIL) |checks? (passed|failed)|^Error' build/$(1)/route/logs/check.log; exit $$$$status
endef
$(eval $(call routed_check,age_tile,tile,eco))
$(eval $(call routed_check,age_top,top,cure))

.PHONY: check-routed check-routed-tile check-routed-top check-routed-selftest
check-routed: check-routed-tile check-routed-top

# the same check on the routed tile against a target of 52 %, which must fail
ROUTED_SELFTEST_DIR ?= build/flow_selftest/utilization_off_target
check-routed-selftest: build/age_tile/route/eco.odb
	rm -rf $(ROUTED_SELFTEST_DIR)
	mkdir -p $(ROUTED_SELFTEST_DIR)
	cp -r flow scripts signoff $(ROUTED_SELFTEST_DIR)/
	sed -i 's/^set target_utilization 58.0/set target_utilization 52.0/' $(ROUTED_SELFTEST_DIR)/flow/age_tile/settings.tcl
	grep -q '^set target_utilization 52.0' $(ROUTED_SELFTEST_DIR)/flow/age_tile/settings.tcl
	@cd $(ROUTED_SELFTEST_DIR) && CHECK_LEVEL=age_tile CHECK_STAGE=routed CHECK_DB=$(CURDIR)/build/age_tile/route/eco.odb \
	    $(LAYPNR) -threads 1 -no_init -exit scripts/check_placed.tcl > check.log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ]; then echo "utilization_off_target: the routed check passed on a bad input"; exit 1; fi; \
	    if ! grep -q '^FAIL utilization: .*target 52.0 +- 1.0' check.log; then \
	        echo "utilization_off_target: the routed check failed, but not on utilization"; tail -n 20 check.log; exit 1; fi; \
	    echo "utilization_off_target: the routed check failed as expected: $$(grep -m 1 '^FAIL utilization' check.log)"
