EQCHECK ?= eqcheck
EQUIV_TILE_NETLIST ?= build/age_tile/synth/synth.v
EQUIV_TILE_STAGES ?= build/age_tile/synth/stages
EQUIV_TILE_DIR ?= build/age_tile/equiv
EQUIV_BUDGET_S ?= 1800

.PHONY: equiv-tile

# every threshold, since the layout may swap cells to any of them
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
empty :=
comma := ,
EQUIV_LIB_LIST := $(subst $(empty) ,$(comma) ,$(strip $(patsubst %,'%',$(EQUIV_LIBS))))

equiv-tile: $(EQUIV_TILE_DIR)/passed

# the checker refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below; scan_out is taken off both designs, and
# becomes an inner wire of the netlist copy
$(EQUIV_TILE_DIR)/passed: $(EQUIV_TILE_DIR)/inputs.stamp
	rm -rf $(EQUIV_TILE_DIR)/in $(EQUIV_TILE_DIR)/passed
	mkdir -p $(EQUIV_TILE_DIR)/in
	$(GATESYN) ref --top age_tile $(addprefix --lib ,$(EQUIV_LIBS)) -I $(SYNTH_RTL_DIR) \
	    --ignore-assertions --remove-port scan_out --findings $(EQUIV_TILE_DIR)/in/ref.found \
	    -o $(EQUIV_TILE_DIR)/in/ref.v $(TILE_RTL) > $(EQUIV_TILE_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQUIV_TILE_DIR)/ref.log; exit 1; }
	perl -0pe 's{(module\s+age_tile\s*\()(.*?)(\)\s*;)}{my ($$h,$$p,$$t)=($$1,$$2,$$3); $$p =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$h$$p$$t"}se; s/^(\s*)output\s+\[3:0\]\s+scan_out\s*;/$$1wire [3:0] scan_out;/m' \
	    $(EQUIV_TILE_NETLIST) > $(EQUIV_TILE_DIR)/in/net.v
	grep -q '^ *wire \[3:0\] scan_out;' $(EQUIV_TILE_DIR)/in/net.v
	cp -r $(EQUIV_TILE_STAGES) $(EQUIV_TILE_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'age_tile'" \
	    "verilog_design2_top: 'age_tile'" \
	    "liberty_files: [$(EQUIV_LIB_LIST)]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: 4" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "report_json: 'report.json'" \
	    > $(EQUIV_TILE_DIR)/job.yaml
	cd $$(realpath $(EQUIV_TILE_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; \
	    test $$status -eq 0
	touch $@

$(eval $(call content_stamp,$(EQUIV_TILE_DIR)/inputs.stamp,$(EQUIV_TILE_NETLIST) $(TILE_RTL) $(wildcard $(SYNTH_RTL_DIR)/*.vh),$(shell $(EQCHECK) --version 2>/dev/null) $(EQUIV_TILE_STAGES)))

# The tile against an earlier release's tile RTL at its ports from reset, with
# registers free, for RTL changes that keep every port's cycle behaviour.
EQUIV_PORTS_BASE ?= d4baf3d
EQUIV_PORTS_DIR ?= build/age_tile/equiv_ports

.PHONY: equiv-tile-ports

equiv-tile-ports: $(EQUIV_PORTS_DIR)/passed

$(EQUIV_PORTS_DIR)/passed: $(EQUIV_PORTS_DIR)/inputs.stamp
	rm -rf $(EQUIV_PORTS_DIR)/in $(EQUIV_PORTS_DIR)/base $(EQUIV_PORTS_DIR)/passed
	mkdir -p $(EQUIV_PORTS_DIR)/in $(EQUIV_PORTS_DIR)/base
	for file in $(notdir $(TILE_RTL)) $(notdir $(wildcard $(SYNTH_RTL_DIR)/*.vh)); do \
	    git show $(EQUIV_PORTS_BASE):rtl/$$file > $(EQUIV_PORTS_DIR)/base/$$file || exit 1; done
	$(GATESYN) ref --top age_tile $(addprefix --lib ,$(EQUIV_LIBS)) -I $(EQUIV_PORTS_DIR)/base \
	    --ignore-assertions --remove-port scan_out --findings $(EQUIV_PORTS_DIR)/in/ref.found \
	    -o $(EQUIV_PORTS_DIR)/in/ref.v $(addprefix $(EQUIV_PORTS_DIR)/base/,$(notdir $(TILE_RTL))) \
	    > $(EQUIV_PORTS_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_PORTS_DIR)/ref.log; exit 1; }
	perl -0pe 's{(module\s+age_tile\s*\()(.*?)(\)\s*;)}{my ($$h,$$p,$$t)=($$1,$$2,$$3); $$p =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$h$$p$$t"}se; s/^(\s*)output\s+\[3:0\]\s+scan_out\s*;/$$1wire [3:0] scan_out;/m' \
	    $(EQUIV_TILE_NETLIST) > $(EQUIV_PORTS_DIR)/in/net.v
	grep -q '^ *wire \[3:0\] scan_out;' $(EQUIV_PORTS_DIR)/in/net.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'age_tile'" \
	    "verilog_design2_top: 'age_tile'" \
	    "liberty_files: [$(EQUIV_LIB_LIST)]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "threads: 4" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "report_json: 'report.json'" \
	    > $(EQUIV_PORTS_DIR)/job.yaml
	cd $$(realpath $(EQUIV_PORTS_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; grep 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; \
	    test $$status -eq 0
	touch $@

$(eval $(call content_stamp,$(EQUIV_PORTS_DIR)/inputs.stamp,$(EQUIV_TILE_NETLIST),$(shell $(EQCHECK) --version 2>/dev/null) $(EQUIV_PORTS_BASE)))
