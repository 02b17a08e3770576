LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_THREADS ?= 8
PNR_LOCK := build/.pnr.lock
TILE_NETLIST ?= build/age_tile/synth/synth.v
TOP_NETLIST ?= build/age_top/synth/synth.v

PNR_COMMON := $(addprefix flow/common/,platform.tcl stage.tcl pins.tcl scan.tcl gates.tcl vt.tcl) tools/layout_hooks.tcl

# settings of laypnr's own, sourced by the stage scripts
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
PNR_TOOL_WORDS := $(shell $(LAYPNR) -version 2>/dev/null)
TILE_SDC := $(wildcard constraints/age_tile/*.sdc) /opt/signoff/sdc.tcl
TOP_SDC := $(wildcard constraints/age_top/*.sdc) /opt/signoff/sdc.tcl

.PHONY: place-tile place-top check-floorplan check-floorplan-tile check-floorplan-top

# $(call pnr_stage,LEVEL,NAME,SCRIPT,OUTPUT,INPUTS,ENVIRONMENT)
# One session of the layout tool on one stage script. The stage is redone when
# the content of its inputs, scripts or environment changes. Sessions take a
# lock, so that make -j never runs two of them at once.
define pnr_stage
build/$(1)/place/$(4): build/$(1)/place/stamps/$(2).stamp
	@mkdir -p build/$(1)/place/logs
	LAYOUT_THREADS=$(PNR_THREADS) $(6) flock $(PNR_LOCK) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit flow/$(1)/$(3).tcl \
	    > build/$(1)/place/logs/$(2).log 2>&1 || { tail -n 20 build/$(1)/place/logs/$(2).log; exit 1; }

$(eval $(call content_stamp,build/$(1)/place/stamps/$(2).stamp,$(5) flow/$(1)/$(3).tcl flow/$(1)/settings.tcl $(PNR_COMMON),$(PNR_TOOL_WORDS) $(6)))
endef

# $(call pnr_picture,LEVEL)
define pnr_picture
build/$(1)/place/$(1).png: build/$(1)/place/placed.odb flow/$(1)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/$(1)/picture.tcl \
	    > build/$(1)/place/logs/picture.log 2>&1 || { tail -n 20 build/$(1)/place/logs/picture.log; exit 1; }
endef

# $(call pnr_check,LEVEL)
define pnr_check
check-floorplan-$(2): build/$(1)/place/placed.odb
	CHECK_LEVEL=$(1) $(LAYPNR) -threads 1 -no_init -exit scripts/check_placed.tcl \
	    > build/$(1)/place/logs/check.log 2>&1; status=$$$$?; \
	    grep -E '^(PASS|FAIL) |checks? (passed|failed)|^Error' build/$(1)/place/logs/check.log; exit $$$$status
endef

# tile
TILE := build/age_tile/place
TILE_ENV := NETLIST=$(TILE_NETLIST)
$(eval $(call pnr_stage,age_tile,floorplan,floorplan,floorplan.odb,$(TILE_NETLIST),$(TILE_ENV)))
$(eval $(call pnr_stage,age_tile,pins,pins,pins.odb,$(TILE)/floorplan.odb,))
$(eval $(call pnr_stage,age_tile,pdn,pdn,pdn.odb,$(TILE)/pins.odb,))
$(eval $(call pnr_stage,age_tile,scan_swap,scan_swap,scan_swap.odb,$(TILE)/pdn.odb,))
$(eval $(call pnr_stage,age_tile,place,place,place.odb,$(TILE)/scan_swap.odb $(TILE_SDC),))
$(eval $(call pnr_stage,age_tile,scan_stitch,scan_stitch,scan_stitch.odb,$(TILE)/place.odb,))
$(eval $(call pnr_stage,age_tile,repair,repair,placed.odb,$(TILE)/scan_stitch.odb $(TILE_SDC),))
$(eval $(call pnr_stage,age_tile,report,report,reports/setup.rpt,$(TILE)/placed.odb $(TILE_SDC),))
$(eval $(call pnr_stage,age_tile,constraints_func,constraints,reports/constraints_func.rpt,$(TILE)/placed.odb $(TILE_SDC),MODE=func))
$(eval $(call pnr_stage,age_tile,constraints_shift,constraints,reports/constraints_shift.rpt,$(TILE)/placed.odb $(TILE_SDC),MODE=shift))
$(eval $(call pnr_stage,age_tile,abstract,abstract,age_tile.lef,$(TILE)/placed.odb,))
$(eval $(call pnr_stage,age_tile,model_ss,timing_model,age_tile_ss.lib,$(TILE)/placed.odb $(TILE_SDC),CORNER=ss))
$(eval $(call pnr_stage,age_tile,model_ff,timing_model,age_tile_ff.lib,$(TILE)/placed.odb $(TILE_SDC),CORNER=ff))
$(eval $(call pnr_picture,age_tile))
$(eval $(call pnr_check,age_tile,tile))

.PHONY: floorplan-tile pins-tile pdn-tile scan-swap-tile global-place-tile scan-stitch-tile repair-tile \
    report-tile constraints-tile placed-views-tile
floorplan-tile: $(TILE)/floorplan.odb
pins-tile: $(TILE)/pins.odb
pdn-tile: $(TILE)/pdn.odb
scan-swap-tile: $(TILE)/scan_swap.odb
global-place-tile: $(TILE)/place.odb
scan-stitch-tile: $(TILE)/scan_stitch.odb
repair-tile: $(TILE)/placed.odb
report-tile: $(TILE)/reports/setup.rpt
constraints-tile: $(TILE)/reports/constraints_func.rpt $(TILE)/reports/constraints_shift.rpt
placed-views-tile: $(TILE)/age_tile.lef $(TILE)/age_tile_ss.lib $(TILE)/age_tile_ff.lib
place-tile: repair-tile report-tile constraints-tile placed-views-tile $(TILE)/age_tile.png

# top
TOP := build/age_top/place
TOP_ENV := NETLIST=$(TOP_NETLIST)
TOP_VIEWS := $(TILE)/age_tile.lef $(TILE)/age_tile_ss.lib
$(eval $(call pnr_stage,age_top,floorplan,floorplan,floorplan.odb,$(TOP_NETLIST) $(TOP_VIEWS),$(TOP_ENV)))
$(eval $(call pnr_stage,age_top,macros,macros,macros.odb,$(TOP)/floorplan.odb $(TOP_VIEWS),))
$(eval $(call pnr_stage,age_top,pins,pins,pins.odb,$(TOP)/macros.odb $(TOP_VIEWS),))
$(eval $(call pnr_stage,age_top,pdn,pdn,pdn.odb,$(TOP)/pins.odb $(TOP_VIEWS),))
$(eval $(call pnr_stage,age_top,scan_swap,scan_swap,scan_swap.odb,$(TOP)/pdn.odb $(TOP_VIEWS),))
$(eval $(call pnr_stage,age_top,place,place,place.odb,$(TOP)/scan_swap.odb $(TOP_VIEWS) $(TOP_SDC),))
$(eval $(call pnr_stage,age_top,scan_stitch,scan_stitch,scan_stitch.odb,$(TOP)/place.odb $(TOP_VIEWS),))
$(eval $(call pnr_stage,age_top,repair,repair,placed.odb,$(TOP)/scan_stitch.odb $(TOP_VIEWS) $(TOP_SDC),))
$(eval $(call pnr_stage,age_top,report,report,reports/setup.rpt,$(TOP)/placed.odb $(TOP_VIEWS) $(TOP_SDC),))
$(eval $(call pnr_stage,age_top,constraints_func,constraints,reports/constraints_func.rpt,$(TOP)/placed.odb $(TOP_VIEWS) $(TOP_SDC),MODE=func))
$(eval $(call pnr_stage,age_top,constraints_shift,constraints,reports/constraints_shift.rpt,$(TOP)/placed.odb $(TOP_VIEWS) $(TOP_SDC),MODE=shift))
$(eval $(call pnr_picture,age_top))
$(eval $(call pnr_check,age_top,top))

.PHONY: floorplan-top macros-top pins-top pdn-top scan-swap-top global-place-top scan-stitch-top repair-top report-top \
    constraints-top
floorplan-top: $(TOP)/floorplan.odb
macros-top: $(TOP)/macros.odb
pins-top: $(TOP)/pins.odb
pdn-top: $(TOP)/pdn.odb
scan-swap-top: $(TOP)/scan_swap.odb
global-place-top: $(TOP)/place.odb
scan-stitch-top: $(TOP)/scan_stitch.odb
repair-top: $(TOP)/placed.odb
report-top: $(TOP)/reports/setup.rpt
constraints-top: $(TOP)/reports/constraints_func.rpt $(TOP)/reports/constraints_shift.rpt
place-top: repair-top report-top constraints-top $(TOP)/age_top.png

check-floorplan: check-floorplan-tile check-floorplan-top

# gate self-test
FLOW_SELFTEST_DIR ?= build/flow_selftest
FLOW_CASES := sdc_misspelt_port sdc_no_output_delay sram_off_grid sram_overlap vdd_floating

.PHONY: flow-selftest $(addprefix flow-selftest-,$(FLOW_CASES))

# $(call flow_case,NAME,LEVEL,STAGE,INPUTS,BREAK,GATE,DETAIL)
# Copies the flow, the constraints and the stage's inputs into a scratch folder,
# breaks the copy with BREAK (run there, with CASES naming tests/cases), runs the
# stage on it and passes only if the stage fails with both GATE and DETAIL in
# its log.
define flow_case
flow-selftest-$(1): $(4)
	rm -rf $(FLOW_SELFTEST_DIR)/$(1)
	mkdir -p $(FLOW_SELFTEST_DIR)/$(1)
	cp -r flow constraints $(FLOW_SELFTEST_DIR)/$(1)/
	cp --parents $(4) $(FLOW_SELFTEST_DIR)/$(1)/
	cd $(FLOW_SELFTEST_DIR)/$(1) && CASES=$(CURDIR)/tests/cases && $(strip $(5))
	@cd $(FLOW_SELFTEST_DIR)/$(1) && LAYOUT_THREADS=$(PNR_THREADS) flock $(CURDIR)/$(PNR_LOCK) \
	    $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit flow/$(2)/$(3).tcl > stage.log 2>&1; \
	    status=$$$$?; \
	    if [ $$$$status -eq 0 ]; then echo "$(1): the $(3) stage passed on a bad input"; exit 1; fi; \
	    if ! grep -q -e '$(strip $(6))' stage.log || ! grep -q -e '$(strip $(7))' stage.log; then \
	        echo "$(1): the $(3) stage failed, but not with '$(strip $(6))' and '$(strip $(7))'"; tail -n 20 stage.log; \
	        exit 1; fi; \
	    echo "$(1): the $(3) stage failed as expected: $$$$(grep -m 1 -e '$(strip $(6))' stage.log)"
endef

$(eval $(call flow_case,sdc_misspelt_port,age_tile,place,$(TILE)/scan_swap.odb,\
    sh $$$$CASES/sdc_misspelt_port.sh constraints/age_tile/func.sdc bad.sdc && mv bad.sdc constraints/age_tile/func.sdc,\
    gate sdc failed,drain_reed))
$(eval $(call flow_case,sdc_no_output_delay,age_tile,constraints,$(TILE)/placed.odb,\
    sh $$$$CASES/sdc_no_output_delay.sh constraints/age_tile/func.sdc bad.sdc && mv bad.sdc constraints/age_tile/func.sdc,\
    gate constraints failed,missing set_output_delay: drain_data))
$(eval $(call flow_case,sram_off_grid,age_top,macros,$(TOP)/floorplan.odb $(TILE)/age_tile_ss.lib,\
    sh $$$$CASES/sram_off_grid.sh flow/age_top/settings.tcl bad.tcl && mv bad.tcl flow/age_top/settings.tcl,\
    gate macros failed,off the row grid))
$(eval $(call flow_case,sram_overlap,age_top,place,$(TOP)/scan_swap.odb $(TILE)/age_tile_ss.lib,\
    $(LAYPNR) -threads 1 -no_init -exit $$$$CASES/sram_overlap.tcl > break.log 2>&1 || { tail -n 20 break.log; exit 1; },\
    gate macros failed,overlaps))
$(eval $(call flow_case,vdd_floating,age_tile,repair,$(TILE)/scan_stitch.odb,\
    $(LAYPNR) -threads 1 -no_init -exit $$$$CASES/vdd_floating.tcl > break.log 2>&1 || { tail -n 20 break.log; exit 1; },\
    gate supplies failed,not on a supply net))

flow-selftest: $(addprefix flow-selftest-,$(FLOW_CASES))
	@echo "flow-selftest: each of the $(words $(FLOW_CASES)) bad inputs failed its gate"
