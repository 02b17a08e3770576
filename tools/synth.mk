GATESYN ?= gatesyn
SYNTH_VT ?= LVT,RVT
SYNTH_RTL_DIR ?= rtl
SYNTH_BUILD ?= build

.PHONY: synth synth-tile synth-top

synth: synth-tile synth-top

TILE_RTL := $(SYNTH_RTL_DIR)/age_tile.v $(SYNTH_RTL_DIR)/age_clock_gate.v
TOP_RTL = $(sort $(wildcard $(SYNTH_RTL_DIR)/*.v))
SYNTH_TOOL_WORDS := $(shell $(GATESYN) --version 2>/dev/null) vt=$(SYNTH_VT)

# The tile is built for the 893 ps of the 1.12 GHz grade. Built for 800 ps
# its netlist was 3.5 % larger and drew 5 % more energy per block, and the
# layout closes its multiplier cones at 800 ps with SLVT
# (flow/age_tile/settings.tcl). The top is built for its own clock.
SYNTH_SDC_age_tile := constraints/age_tile/func_893.sdc
SYNTH_SDC_age_top := constraints/age_top/func.sdc

# one run of the synthesis script; the mode constraints go along with the netlist
define synth_level
$(SYNTH_BUILD)/$(1)/synth/synth.v: $(SYNTH_BUILD)/$(1)/synth/inputs.stamp
	rm -rf $(SYNTH_BUILD)/$(1)/synth/stages
	SYNTH_SDC=$(SYNTH_SDC_$(1)) $(GATESYN) tools/synth.tcl $(1) $(SYNTH_BUILD)/$(1)/synth $(SYNTH_RTL_DIR) $(SYNTH_VT) $(2) \
	    > $(SYNTH_BUILD)/$(1)/synth/synth.log 2>&1 || { tail -n 20 $(SYNTH_BUILD)/$(1)/synth/synth.log; exit 1; }
	cp constraints/$(1)/*.sdc $(SYNTH_BUILD)/$(1)/synth/
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_BUILD)/$(1)/synth/synth.log

$(eval $(call content_stamp,$(SYNTH_BUILD)/$(1)/synth/inputs.stamp,$(2) $(wildcard $(SYNTH_RTL_DIR)/*.vh) $(wildcard constraints/$(1)/*.sdc) tools/synth.tcl /opt/signoff/sdc.tcl,$(SYNTH_TOOL_WORDS)))
endef

# The top is laid out from release 1.8's register ring, which the reversed
# eco/cfg_frame.patch gives, and the frame change is made on its routed layout
# (flow/age_top/frame_eco.tcl). synth_eco.v is the synthesized netlist with
# the same change, which sign-off compares with the final one.
TOP_BASE_RTL := $(SYNTH_BUILD)/age_top/base_rtl/age_cfg_ring.v
TOP_LAYOUT_RTL = $(patsubst $(SYNTH_RTL_DIR)/age_cfg_ring.v,$(TOP_BASE_RTL),$(TOP_RTL))

$(TOP_BASE_RTL): $(SYNTH_RTL_DIR)/age_cfg_ring.v eco/cfg_frame.patch
	@mkdir -p $(@D)
	patch -R -s -o - $(SYNTH_RTL_DIR)/age_cfg_ring.v eco/cfg_frame.patch > $@.new && mv $@.new $@

$(eval $(call synth_level,age_tile,$(TILE_RTL)))
$(eval $(call synth_level,age_top,$(TOP_LAYOUT_RTL)))

$(SYNTH_BUILD)/age_top/synth/synth_eco.v: $(SYNTH_BUILD)/age_top/synth/synth.v flow/age_top/frame_eco_netlist.py
	python3 flow/age_top/frame_eco_netlist.py $< $@.new && mv $@.new $@

synth-tile: $(SYNTH_BUILD)/age_tile/synth/synth.v
synth-top: $(SYNTH_BUILD)/age_top/synth/synth.v $(SYNTH_BUILD)/age_top/synth/synth_eco.v
