# project checks that the sign-off command does not make

OWN_OUT ?= build/own
OWN_STA ?= sta
OWN_THREADS := 4
OWN_CORNERS := ss ff

.PHONY: own-checks flat-timing clock-skew vt-mix own-checks-selftest \
    flat-timing-selftest clock-skew-selftest vt-mix-selftest gds-compare gds-compare-selftest

own-checks: flat-timing clock-skew vt-mix scan-shift x-check

# routed netlists and the router's parasitics, which serve both corners, or an
# extraction per corner with % standing for the corner's name
FLAT_TOP_NETLIST ?= build/age_top/route/final.v
FLAT_TILE_NETLIST ?= build/age_tile/route/final.v
FLAT_TOP_SPEF ?= build/age_top/route/final.spef
FLAT_TILE_SPEF ?= build/age_tile/route/final.spef
FLAT_SDC ?= constraints/age_top/func.sdc
# ideal clocks are only for netlists that have no clock tree yet
FLAT_CLOCKS ?= propagated
SKEW_LIMIT_PS := 100
SKEW_OFFSET_LIMIT_PS := 10
SKEW_INSERTION_LIMIT_PS := 300
SKEW_TILE_PIN_LIMIT_PS := 100
SKEW_SHIFT_SDC ?= constraints/age_top/shift.sdc
# the placed pins come from the DEF beside each netlist
SKEW_TOP_DEF ?= $(dir $(FLAT_TOP_NETLIST))final.def
SKEW_TILE_DEF ?= $(dir $(FLAT_TILE_NETLIST))final.def
SLVT_LIMIT_PCT := 25

# sign-off names its extractions after the corner in capitals (SS.spef)
corner_name = $(shell echo $(1) | tr a-z A-Z)

# $(call flat_session,CORNER,SCRIPT,REPORT,VARIABLES)
define flat_session
	@mkdir -p $(OWN_OUT)
	env FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    FLAT_TOP_SPEF=$(subst %,$(call corner_name,$(1)),$(FLAT_TOP_SPEF)) FLAT_TILE_SPEF=$(subst %,$(call corner_name,$(1)),$(FLAT_TILE_SPEF)) \
	    FLAT_SDC=$(FLAT_SDC) $(4) \
	    $(OWN_STA) -threads $(OWN_THREADS) -no_init -no_splash -exit scripts/$(2).tcl \
	    > $(OWN_OUT)/$(3).log 2>&1; \
	    status=$$$$?; grep -E '^(Error|flat timing|clock skew)' $(OWN_OUT)/$(3).log; \
	    if [ $$$$status -ne 0 ] && ! grep -q -E '^(flat timing|clock skew) .*FAIL' $(OWN_OUT)/$(3).log; then \
	        echo "FAIL $(3): the session ended with status $$$$status before its verdict"; fi; \
	    if [ $$$$status -eq 0 ] && grep -q -E '^(flat timing|clock skew) .*FAIL' $(OWN_OUT)/$(3).log; then \
	        echo "FAIL $(3): a failing verdict with status 0"; status=1; fi; exit $$$$status
endef

# one timing session per corner, and for the clock one per mode
define corner_checks
.PHONY: flat-timing-$(1) clock-skew-$(1) clock-skew-$(1)-func clock-skew-$(1)-shift
flat-timing-$(1):
	$(call flat_session,$(1),flat_timing,flat_timing_$(1),FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_REPORT=$(OWN_OUT)/flat_timing_$(1).rpt)

clock-skew-$(1)-func:
	$(call flat_session,$(1),clock_skew,clock_skew_$(1)_func,SKEW_MODE=func $(SKEW_VARIABLES) SKEW_REPORT=$(OWN_OUT)/clock_skew_$(1)_func.rpt)

clock-skew-$(1)-shift:
	$(call flat_session,$(1),clock_skew,clock_skew_$(1)_shift,SKEW_MODE=shift FLAT_SDC=$(SKEW_SHIFT_SDC) $(SKEW_VARIABLES) \
	    SKEW_REPORT=$(OWN_OUT)/clock_skew_$(1)_shift.rpt)

clock-skew-$(1):
	@failed=""; for mode in func shift; do \
	    $(MAKE) --no-print-directory clock-skew-$(1)-$$$$mode || failed="$$$$failed $$$$mode"; \
	done; \
	if [ -n "$$$$failed" ]; then echo "clock skew at $(1): FAIL in$$$$failed"; exit 1; fi; \
	echo "clock skew at $(1): PASS in func and shift"
endef
SKEW_VARIABLES = SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_OFFSET_LIMIT_PS=$(SKEW_OFFSET_LIMIT_PS) \
    SKEW_INSERTION_LIMIT_PS=$(SKEW_INSERTION_LIMIT_PS) SKEW_TILE_PIN_LIMIT_PS=$(SKEW_TILE_PIN_LIMIT_PS) \
    SKEW_TOP_DEF=$(SKEW_TOP_DEF) SKEW_TILE_DEF=$(SKEW_TILE_DEF)

$(foreach corner,$(OWN_CORNERS),$(eval $(call corner_checks,$(corner))))

flat-timing: $(addprefix flat-timing-,$(OWN_CORNERS))
clock-skew: $(addprefix clock-skew-,$(OWN_CORNERS))

vt-mix:
	@mkdir -p $(OWN_OUT)
	python3 scripts/vt_mix.py --top $(FLAT_TOP_NETLIST) --tile $(FLAT_TILE_NETLIST) \
	    --limit $(SLVT_LIMIT_PCT) --report $(OWN_OUT)/vt_mix.rpt

# a metal-only ECO must leave every layer below M1 and every placement as the
# top that it starts from (release 1.4 against release 1.3, from the release
# 1.4 commit); the default compares the routed top with its ECO
GDS_BEFORE ?= build/age_top/route/final.gds
GDS_AFTER ?= build/age_top/eco/final.gds
GDS_TOP ?= age_top

gds-compare:
	@mkdir -p $(OWN_OUT)
	$(KLAYOUT) -zz -r scripts/gds_layer_compare.py -rd before=$(GDS_BEFORE) -rd after=$(GDS_AFTER) -rd top=$(GDS_TOP) \
	    -rd threads=$(OWN_THREADS) -rd report=$(OWN_OUT)/gds_compare.rpt > $(OWN_OUT)/gds_compare.log 2>&1 \
	    || { grep -E '^(FAIL|ERROR)' $(OWN_OUT)/gds_compare.log | head -n 40; grep '^gds-compare' $(OWN_OUT)/gds_compare.log; exit 1; }
	grep -E '^(changed|gds-compare)' $(OWN_OUT)/gds_compare.log

# cell models for netlist simulation, from the functions in the kit's Liberty
# files; clock gates have none and come from tb/cells
CELL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_MODEL_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(foreach group,AO OA SIMPLE,$(CELL_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
    $(CELL_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(CELL_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
CELL_MODELS := build/own/cells/asap7_cells.v

$(CELL_MODELS): $(CELL_MODEL_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

# bad inputs
# each case is made from the inputs above by its recipe in tests/cases, and the
# check must then fail with its own message, not with a crash
SELFTEST_OUT := $(OWN_OUT)/selftest

define expect_failure
	@mkdir -p $(SELFTEST_OUT)/$(1)
	if $(MAKE) --no-print-directory $(2) OWN_OUT=$(SELFTEST_OUT)/$(1) > $(SELFTEST_OUT)/$(1)/make.log 2>&1; then \
	    echo "$(1): the check passed on a bad input"; exit 1; fi
	grep -q -E '$(3)' $(SELFTEST_OUT)/$(1)/make.log || { tail -n 20 $(SELFTEST_OUT)/$(1)/make.log; \
	    echo "$(1): the check failed without its own message"; exit 1; }
	@echo "$(1): failed as expected"
endef

# the same for the flat timing and clock checks, with a verdict on every line
define expect_own_failure
	@mkdir -p $(SELFTEST_OUT)/$(1)
	@if $(MAKE) --no-print-directory $(2) OWN_OUT=$(SELFTEST_OUT)/$(1) > $(SELFTEST_OUT)/$(1)/make.log 2>&1; then \
	    echo "FAIL $(1): the check passed on a bad input"; exit 1; fi; \
	if ! grep -q -E '$(3)' $(SELFTEST_OUT)/$(1)/make.log; then tail -n 20 $(SELFTEST_OUT)/$(1)/make.log; \
	    echo "FAIL $(1): the check failed without its own message"; exit 1; fi; \
	echo "PASS $(1): failed as expected: $$(grep -m 1 -E '$(3)' $(SELFTEST_OUT)/$(1)/make.log | cut -c1-200)"
endef

# the edited netlists no longer match the parasitics, so they are timed without
# them
flat-timing-selftest:
	@mkdir -p $(addprefix $(SELFTEST_OUT)/,stall_chain no_stall_register extra_tile_port tied_address_bit)
	python3 tests/cases/delay_chain.py $(FLAT_TOP_NETLIST) $(SELFTEST_OUT)/stall_chain/top.v age_top u_tile5 feed_stall 60
	$(call expect_own_failure,stall_chain,flat-timing-ss FLAT_TOP_NETLIST=$(SELFTEST_OUT)/stall_chain/top.v FLAT_TOP_SPEF= FLAT_TILE_SPEF=,flat timing at ss: stall setup FAIL)
	sh tests/cases/renamed_stall.sh $(FLAT_TOP_NETLIST) $(SELFTEST_OUT)/no_stall_register/top.v
	$(call expect_own_failure,no_stall_register,flat-timing-ss FLAT_TOP_NETLIST=$(SELFTEST_OUT)/no_stall_register/top.v FLAT_TOP_SPEF= FLAT_TILE_SPEF=,no register matches)
	python3 tests/cases/extra_tile_port.py $(FLAT_TILE_NETLIST) $(SELFTEST_OUT)/extra_tile_port/tile.v feed_spare
	$(call expect_own_failure,extra_tile_port,flat-timing-ss FLAT_TILE_NETLIST=$(SELFTEST_OUT)/extra_tile_port/tile.v FLAT_TOP_SPEF= FLAT_TILE_SPEF=,in no flat timing group: feed_spare)
	python3 tests/cases/tied_tile_pin.py $(FLAT_TOP_NETLIST) $(SELFTEST_OUT)/tied_address_bit/top.v age_top u_tile3 drain_addr 1
	$(call expect_own_failure,tied_address_bit,flat-timing-ss FLAT_TOP_NETLIST=$(SELFTEST_OUT)/tied_address_bit/top.v FLAT_TOP_SPEF= FLAT_TILE_SPEF=,address setup FAIL no path through u_tile3/drain_addr.1.)

# Each limit fails alone, with the other new limits opened wide: the register
# skew through a tile clock pin behind twelve buffers, the skew with SRAM pins
# through one SRAM clock pin behind sixteen, and the offset, insertion delay
# and tile clock pin with their limits tightened to 1 ps.
SKEW_WIDE = SKEW_OFFSET_LIMIT_PS=1000 SKEW_INSERTION_LIMIT_PS=10000 SKEW_TILE_PIN_LIMIT_PS=10000 \
    SKEW_TOP_DEF=$(SKEW_TOP_DEF) SKEW_TILE_DEF=$(SKEW_TILE_DEF)
SKEW_SELFTEST_SRAM ?= u_ccw_buf.u_h0_hi.u_ram

clock-skew-selftest:
	@mkdir -p $(SELFTEST_OUT)/clock_chain $(SELFTEST_OUT)/sram_clock_late
	python3 tests/cases/delay_chain.py $(FLAT_TOP_NETLIST) $(SELFTEST_OUT)/clock_chain/top.v age_top u_tile5 clk 12
	$(call expect_own_failure,clock_chain,clock-skew-ss-func FLAT_TOP_NETLIST=$(SELFTEST_OUT)/clock_chain/top.v FLAT_TOP_SPEF= FLAT_TILE_SPEF= $(SKEW_WIDE),clock skew at ss func: FAIL.*skew with SRAM pins)
	python3 scripts/sram_clock_delay.py $(FLAT_TOP_NETLIST) $(SELFTEST_OUT)/sram_clock_late/top.v --instance $(SKEW_SELFTEST_SRAM) --buffers 16
	$(call expect_own_failure,sram_clock_late,clock-skew-ss-func FLAT_TOP_NETLIST=$(SELFTEST_OUT)/sram_clock_late/top.v FLAT_TOP_SPEF= FLAT_TILE_SPEF= $(SKEW_WIDE),clock skew at ss func: FAIL.*skew with SRAM pins)
	@grep -q -E '^with sram .*, $(SKEW_SELFTEST_SRAM)/clk$$' $(SELFTEST_OUT)/sram_clock_late/clock_skew_ss_func.rpt \
	    || { echo "FAIL sram_clock_late: the late SRAM pin does not set the skew"; exit 1; }
	$(call expect_own_failure,offset_tight,clock-skew-ss-shift $(SKEW_WIDE) SKEW_OFFSET_LIMIT_PS=1,clock skew at ss shift: FAIL. offset [-+0-9.]+ ps over 1 ps$$)
	$(call expect_own_failure,insertion_tight,clock-skew-ss-func $(SKEW_WIDE) SKEW_INSERTION_LIMIT_PS=1,clock skew at ss func: FAIL. insertion delay [0-9.]+ ps over 1 ps$$)
	$(call expect_own_failure,tile_pin_tight,clock-skew-ss-func $(SKEW_WIDE) SKEW_TILE_PIN_LIMIT_PS=1,clock skew at ss func: FAIL. tile clock pin u_tile[0-7]/clk [0-9.]+ ps over 1 ps$$)

vt-mix-selftest:
	@mkdir -p $(SELFTEST_OUT)/slvt_swap
	sh tests/cases/slvt_swap.sh $(FLAT_TILE_NETLIST) $(SELFTEST_OUT)/slvt_swap/tile.v
	$(call expect_failure,slvt_swap,vt-mix FLAT_TILE_NETLIST=$(SELFTEST_OUT)/slvt_swap/tile.v,vt mix: FAIL)

# one flip-flop of the top moved right by a placement site (0.054 um)
define GDS_MOVE_CELL
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("$(GDS_TOP)")
instance = next(instance for instance in top.each_inst() if instance.cell.name.startswith("SDFH"))
source = instance.trans
target = db.Trans(db.Vector(round(0.054 / layout.dbu), 0)) * source
instance.trans = target
layout.write(sys.argv[2])
print(f"{instance.cell.name} from {source.to_dtype(layout.dbu)} to {target.to_dtype(layout.dbu)}")
endef
export GDS_MOVE_CELL

gds-compare-selftest:
	@mkdir -p $(SELFTEST_OUT)/cell_moved
	python3 -c "$$GDS_MOVE_CELL" $(GDS_BEFORE) $(SELFTEST_OUT)/cell_moved/moved.gds > $(SELFTEST_OUT)/cell_moved/moved.txt
	$(call expect_failure,cell_moved,gds-compare GDS_AFTER=$(SELFTEST_OUT)/cell_moved/moved.gds,gds-compare: FAIL [1-9][0-9]* base layers changed)
	grep -F "instance moved: $$(cat $(SELFTEST_OUT)/cell_moved/moved.txt)" $(SELFTEST_OUT)/cell_moved/gds_compare.rpt \
	    || { echo "cell_moved: the moved cell $$(cat $(SELFTEST_OUT)/cell_moved/moved.txt) is not named"; exit 1; }

own-checks-selftest: flat-timing-selftest clock-skew-selftest vt-mix-selftest scan-shift-selftest x-check-selftest

# paths by class at the tile, at the top and across the hierarchy, each with
# its worst path stage by stage; a report for the path table, not a check
CLASS_OUT ?= $(OWN_OUT)/classes
CLASS_NETLISTS ?= $(SIGNOFF_OUT)
CLASS_TILE_LIBERTY ?= build/age_tile/route/age_tile_%.lib
CLASS_NEAR_PS ?= 30

# $(call class_session,NAME,SCOPE,CORNER,SDC)
define class_session
.PHONY: path-classes-$(1)-$(3)
path-classes-$(1)-$(3):
	@mkdir -p $(CLASS_OUT)
	env CLASS_SCOPE=$(2) CLASS_CORNER=$(3) CLASS_SDC=$(4) CLASS_NEAR_PS=$(CLASS_NEAR_PS) \
	    CLASS_REPORT=$(CLASS_OUT)/$(1)_$(3).rpt \
	    CLASS_TOP_NETLIST=$(CLASS_NETLISTS)/age_top/layout/final.v \
	    CLASS_TILE_NETLIST=$(CLASS_NETLISTS)/age_tile/layout/final.v \
	    CLASS_TOP_SPEF=$(CLASS_NETLISTS)/age_top/parasitics/$(call corner_name,$(3)).spef \
	    CLASS_TILE_SPEF=$(CLASS_NETLISTS)/age_tile/parasitics/$(call corner_name,$(3)).spef \
	    CLASS_TILE_LIBERTY=$(subst %,$(3),$(CLASS_TILE_LIBERTY)) \
	    $(OWN_STA) -threads 2 -no_init -no_splash -exit scripts/path_classes.tcl > $(CLASS_OUT)/$(1)_$(3).log 2>&1 \
	    || { tail -n 5 $(CLASS_OUT)/$(1)_$(3).log; exit 1; }
	tail -n 1 $(CLASS_OUT)/$(1)_$(3).log
endef

$(foreach corner,$(OWN_CORNERS),$(eval $(call class_session,tile,tile,$(corner),constraints/age_tile/func.sdc)))
$(foreach corner,$(OWN_CORNERS),$(eval $(call class_session,top,top,$(corner),constraints/age_top/func.sdc)))
$(foreach corner,$(OWN_CORNERS),$(eval $(call class_session,flat,flat,$(corner),constraints/age_top/func.sdc)))
$(eval $(call class_session,top_shift,top,ss,constraints/age_top/shift.sdc))

.PHONY: path-classes
path-classes: $(foreach scope,tile top flat,$(addprefix path-classes-$(scope)-,$(OWN_CORNERS))) path-classes-top_shift-ss

# length of the top's signal wires over the tiles, which neither level's
# extraction couples to the tiles' own wires
.PHONY: over-tile-wire over-tile-wire-selftest
over-tile-wire:
	@mkdir -p $(OWN_OUT)
	python3 scripts/over_tile_wire.py --top build/age_top/route/final.def --tile-size 60048,69120 \
	    --report $(OWN_OUT)/over_tile_wire.rpt

# a DEF without the tiles must fail
over-tile-wire-selftest:
	@mkdir -p $(SELFTEST_OUT)
	@sed '/ age_tile + FIXED/d' build/age_top/route/final.def > $(SELFTEST_OUT)/no_tiles.def
	@python3 scripts/over_tile_wire.py --top $(SELFTEST_OUT)/no_tiles.def --tile-size 60048,69120 \
	    --report $(SELFTEST_OUT)/over_tile_wire.rpt > $(SELFTEST_OUT)/over_tile_wire.log; status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL over-tile-wire-selftest: a top without tiles passed"; exit 1; fi; \
	echo "PASS over-tile-wire-selftest: failed as expected: $$(cat $(SELFTEST_OUT)/over_tile_wire.log)"

# The cure stage (flow/common/cure.tcl) takes the noise victims' cures from
# flow/LEVEL/noise_cures.tsv. They are chosen from a screen of a layout
# without them, NOISE_CURE_FROM, and added to the list that is there.
NOISE_CURE_FROM ?= build/noise
NOISE_CURE_AREA_tile ?= 5
NOISE_CURE_AREA_top ?= 60

define noise_cure_run
.PHONY: noise-cures-$(2)
noise-cures-$(2):
	python3 scripts/noise_cure.py --level $(1) --nets $(NOISE_CURE_FROM)/$(1)_ss $(NOISE_CURE_FROM)/$(1)_ff \
	    --tables $(NOISE_CURE_FROM)/$(1)_ss.tsv $(NOISE_CURE_FROM)/$(1)_ff.tsv --area $(NOISE_CURE_AREA_$(2)) \
	    --keep flow/$(1)/noise_cures.tsv --out flow/$(1)/noise_cures.tsv
endef
$(eval $(call noise_cure_run,age_tile,tile))
$(eval $(call noise_cure_run,age_top,top))

# a screen table of another kind must stop the choice
.PHONY: noise-cures-selftest
noise-cures-selftest:
	@mkdir -p build/noise/cure_selftest
	@printf 'net\tpeak\n_00001_\t30.0\n' > build/noise/cure_selftest/table.tsv
	@python3 scripts/noise_cure.py --level age_tile --nets $(NOISE_CURE_FROM)/age_tile_ss \
	    --tables build/noise/cure_selftest/table.tsv --area 1 --out build/noise/cure_selftest/cures.tsv \
	    > build/noise/cure_selftest/log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "noise-cures-selftest: a table of another kind was taken"; exit 1; fi; \
	if ! grep -q 'not a noise screen table' build/noise/cure_selftest/log; then \
	    echo "noise-cures-selftest: the choice failed, but not on the table"; cat build/noise/cure_selftest/log; exit 1; fi; \
	echo "noise-cures-selftest: failed as expected: $$(tail -n 1 build/noise/cure_selftest/log)"
