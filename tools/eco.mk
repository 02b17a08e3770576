# A metal-only ECO on the spare cells of a routed top, then fill on the ECO's
# layers, GDS and timing views. Release 1.4 was made this way on the routed
# release 1.3 top, with the patch netlist and bindings below, and its commit
# rebuilds it. The start is the routed top of this checkout unless BASE_ROUTE
# names another. The functional ECO of release 1.1
# (flow/age_top/functional_eco.tcl) stays in the flow, and its procedures
# serve this one too.

TOP_ECO := build/age_top/eco
BASE_ROUTE ?= build/age_top/route
ECO_PATCH_NETLIST := eco/revision_patch.v
ECO_PATCH_PORTS := eco/revision_patch.nets
ECO_ENV := ROUTE_DIR=$(TOP_ECO)
ECO_INPUTS := $(TILE_ROUTE_VIEWS) $(TOP_SDC) flow/common/eco.tcl flow/common/scan.tcl flow/common/functional_eco.tcl \
    flow/common/spare_eco.tcl

# $(call eco_stage,NAME,SCRIPT,OUTPUT,INPUTS,ENVIRONMENT)
define eco_stage
$(TOP_ECO)/$(3): $(TOP_ECO)/stamps/$(1).stamp
	@mkdir -p $(TOP_ECO)/logs
	$(ECO_ENV) $(5) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit flow/age_top/$(2).tcl \
	    > $(TOP_ECO)/logs/$(1).log 2>&1 || { tail -n 20 $(TOP_ECO)/logs/$(1).log; exit 1; }

$(eval $(call content_stamp,$(TOP_ECO)/stamps/$(1).stamp,$(4) flow/age_top/$(2).tcl flow/age_top/route_settings.tcl flow/age_top/settings.tcl $(ROUTE_COMMON),$(ROUTE_TOOL_WORDS) $(5)))
endef

$(eval $(call eco_stage,spare_eco,spare_eco,eco.odb,$(ECO_PATCH_NETLIST) $(ECO_PATCH_PORTS) $(BASE_ROUTE)/final.odb $(BASE_ROUTE)/final.spef $(ECO_INPUTS),ECO_START_DIR=$(BASE_ROUTE)))
$(eval $(call eco_stage,spare_finish,spare_finish,final.odb,$(TOP_ECO)/eco.odb flow/age_top/spare_fill.json $(ECO_INPUTS),))
$(eval $(call eco_stage,views_ss,views,age_top_ss.lib,$(TOP_ECO)/final.odb $(ECO_INPUTS),CORNER=ss))
$(eval $(call eco_stage,views_ff,views,age_top_ff.lib,$(TOP_ECO)/final.odb $(ECO_INPUTS),CORNER=ff))
$(eval $(call eco_stage,views_tt,views,age_top_tt.lib,$(TOP_ECO)/final.odb $(ECO_INPUTS),CORNER=tt))
$(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.spef $(TOP_ECO)/age_top.lef: $(TOP_ECO)/final.odb
$(TOP_ECO)/reports/spare_eco.rpt: $(TOP_ECO)/eco.odb

$(TOP_ECO)/final.gds: $(TOP_ECO)/stamps/gds.stamp
	$(KLAYOUT) -zz -r flow/common/merge_gds.py -rd tech=$(ROUTE_LYT) -rd top=age_top \
	    -rd def=$(TOP_ECO)/final.def -rd lefs="$(abspath $(ECO_GDS_LEFS))" -rd gds="$(abspath $(ECO_GDS_LAYOUTS))" \
	    -rd empty='fakeram.*' -rd out=$@ > $(TOP_ECO)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_ECO)/logs/gds.log; exit 1; }
ECO_GDS_LEFS := $(ROUTE_LEFS) $(ASAP7)/lef/fakeram_256x64.lef $(TILE_ROUTE)/age_tile.lef
ECO_GDS_LAYOUTS := $(ROUTE_GDS) $(TILE_ROUTE)/final.gds
$(eval $(call content_stamp,$(TOP_ECO)/stamps/gds.stamp,$(TOP_ECO)/final.def flow/common/merge_gds.py $(ECO_GDS_LEFS) $(ECO_GDS_LAYOUTS),$(shell $(KLAYOUT) -v 2>/dev/null)))

.PHONY: metal-eco-top gds-eco views-eco check-routed-eco
metal-eco-top: $(TOP_ECO)/eco.odb
gds-eco: $(TOP_ECO)/final.gds
views-eco: $(TOP_ECO)/age_top.lef $(addprefix $(TOP_ECO)/age_top_,ss.lib ff.lib tt.lib) $(TOP_ECO)/final.v

# floorplan, scan and utilization checks on the changed top before fill
check-routed-eco: $(TOP_ECO)/eco.odb
	CHECK_LEVEL=age_top CHECK_STAGE=routed CHECK_DB=$(TOP_ECO)/eco.odb $(LAYPNR) -threads 1 -no_init -exit \
	    scripts/check_placed.tcl > $(TOP_ECO)/logs/check.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL) |checks? (passed|failed)|^Error' $(TOP_ECO)/logs/check.log; exit $$status
