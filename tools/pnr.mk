LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_THREADS ?= 8
PNR_LOCK := build/.pnr.lock
TILE_NETLIST ?= build/age_tile/synth/synth.v
TOP_NETLIST ?= build/age_top/synth/synth.v

PNR_COMMON := $(addprefix flow/common/,platform.tcl stage.tcl pins.tcl scan.tcl)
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
	$(6) flock $(PNR_LOCK) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit flow/$(1)/$(3).tcl \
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
$(eval $(call pnr_stage,age_tile,abstract,abstract,age_tile.lef,$(TILE)/placed.odb,))
$(eval $(call pnr_stage,age_tile,model_ss,timing_model,age_tile_ss.lib,$(TILE)/placed.odb $(TILE_SDC),CORNER=ss))
$(eval $(call pnr_stage,age_tile,model_ff,timing_model,age_tile_ff.lib,$(TILE)/placed.odb $(TILE_SDC),CORNER=ff))
$(eval $(call pnr_picture,age_tile))
$(eval $(call pnr_check,age_tile,tile))

.PHONY: floorplan-tile pins-tile pdn-tile scan-swap-tile global-place-tile scan-stitch-tile repair-tile \
    report-tile views-tile
floorplan-tile: $(TILE)/floorplan.odb
pins-tile: $(TILE)/pins.odb
pdn-tile: $(TILE)/pdn.odb
scan-swap-tile: $(TILE)/scan_swap.odb
global-place-tile: $(TILE)/place.odb
scan-stitch-tile: $(TILE)/scan_stitch.odb
repair-tile: $(TILE)/placed.odb
report-tile: $(TILE)/reports/setup.rpt
views-tile: $(TILE)/age_tile.lef $(TILE)/age_tile_ss.lib $(TILE)/age_tile_ff.lib
place-tile: repair-tile report-tile views-tile $(TILE)/age_tile.png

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
$(eval $(call pnr_picture,age_top))
$(eval $(call pnr_check,age_top,top))

.PHONY: floorplan-top macros-top pins-top pdn-top scan-swap-top global-place-top scan-stitch-top repair-top report-top
floorplan-top: $(TOP)/floorplan.odb
macros-top: $(TOP)/macros.odb
pins-top: $(TOP)/pins.odb
pdn-top: $(TOP)/pdn.odb
scan-swap-top: $(TOP)/scan_swap.odb
global-place-top: $(TOP)/place.odb
scan-stitch-top: $(TOP)/scan_stitch.odb
repair-top: $(TOP)/placed.odb
report-top: $(TOP)/reports/setup.rpt
place-top: repair-top report-top $(TOP)/age_top.png

check-floorplan: check-floorplan-tile check-floorplan-top
