POPPY ?= poppy
POPPY_OPTIONS := --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1

.PHONY: scan-shift scan-shift-tile scan-shift-top x-check scan-shift-selftest x-check-selftest

# stitched netlists; the top is simulated with its eight tiles
SCAN_TILE_NETLIST ?= build/age_tile/route/final.v
SCAN_TOP_NETLIST ?= build/age_top/route/final.v

# $(call scan_shift,NAME,TOP,CHAINS,NETLISTS,DEFINES,MODELS)
# taps, fillers and decaps have no pins and no model, so they are dropped from
# the copies that the simulator reads
define scan_shift
	@mkdir -p $(OWN_OUT)/scan_$(1)
	python3 scripts/scan_shift_chains.py --top $(2) --chains $(3) --args $(OWN_OUT)/scan_$(1)/chains.args \
	    --report $(OWN_OUT)/scan_$(1)/chains.rpt $(4)
	index=0; rm -f $(OWN_OUT)/scan_$(1)/netlists.f; \
	    for netlist in $(4); do \
	        index=$$((index + 1)); copy=$(OWN_OUT)/scan_$(1)/netlist_$$index.v; \
	        sed -E '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* +[^ ]+ +\(\);$$/d' $$netlist > $$copy || exit 1; \
	        echo $$copy >> $(OWN_OUT)/scan_$(1)/netlists.f; \
	    done
	$(POPPY) sim $(POPPY_OPTIONS) $(5) -nospecify build/own/cells/asap7_cells.v $(wildcard tb/cells/ICGx*_ASAP7_75t_*.v) $(6) \
	    -f $(OWN_OUT)/scan_$(1)/netlists.f \
	    tests/scan_shift_tb.sv --top scan_shift_tb -f $(OWN_OUT)/scan_$(1)/chains.args \
	    > $(OWN_OUT)/scan_$(1)/sim.log 2>&1; \
	    status=$$?; grep -q '^scan shift: PASS' $(OWN_OUT)/scan_$(1)/sim.log || status=1; \
	    { cat $(OWN_OUT)/scan_$(1)/chains.rpt; echo; grep -E '^(chain [0-9]+:|scan shift|ERROR|FATAL)' $(OWN_OUT)/scan_$(1)/sim.log; } \
	        > $(OWN_OUT)/scan_shift_$(1).rpt; \
	    grep -E 'scan shift' $(OWN_OUT)/scan_$(1)/sim.log || tail -n 5 $(OWN_OUT)/scan_$(1)/sim.log; \
	    exit $$status
endef

scan-shift-tile: build/own/cells/asap7_cells.v
	$(call scan_shift,tile,age_tile,4,$(SCAN_TILE_NETLIST),,)

scan-shift-top: build/own/cells/asap7_cells.v
	$(call scan_shift,top,age_top,40,$(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST),-DSCAN_TOP,tb/macros/fakeram_256x64.sv)

scan-shift: scan-shift-tile scan-shift-top

# four-state run of the RTL from an unknown start
X_CHECK_RTL_DIR ?= rtl

x-check:
	@mkdir -p $(OWN_OUT)
	$(POPPY) sim $(POPPY_OPTIONS) -I $(X_CHECK_RTL_DIR) $(X_CHECK_RTL_DIR)/*.v tb/cells/ICGx1_ASAP7_75t_L.v \
	    tb/macros/fakeram_256x64.sv tests/x_check_tb.sv --top x_check_tb > $(OWN_OUT)/x_check.log 2>&1; \
	    status=$$?; grep -q '^x check: PASS' $(OWN_OUT)/x_check.log || status=1; \
	    grep -E '^(x check|transfers|ERROR)| is [01xz]*[xz]$$' $(OWN_OUT)/x_check.log > $(OWN_OUT)/x_check.rpt; \
	    grep -E 'x check' $(OWN_OUT)/x_check.log || tail -n 5 $(OWN_OUT)/x_check.log; \
	    exit $$status

# bad inputs
scan-shift-selftest: build/own/cells/asap7_cells.v
	@mkdir -p $(SELFTEST_OUT)/tied_enable/age_tile
	python3 tests/cases/scan_tied_enable.py $(SCAN_TILE_NETLIST) $(SELFTEST_OUT)/tied_enable/age_tile/final.v 1000
	$(call expect_failure,tied_enable,scan-shift-tile SCAN_TILE_NETLIST=$(SELFTEST_OUT)/tied_enable/age_tile/final.v,scan shift: FAIL)

x-check-selftest:
	rm -rf $(SELFTEST_OUT)/x_source
	mkdir -p $(SELFTEST_OUT)/x_source
	cp -r rtl $(SELFTEST_OUT)/x_source/rtl
	patch -s -p1 -d $(SELFTEST_OUT)/x_source < tests/cases/x_source.patch
	$(call expect_failure,x_source,x-check X_CHECK_RTL_DIR=$(SELFTEST_OUT)/x_source/rtl,x check: FAIL)
