# sign-off command and project checks

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CHECK_OUT := build/checks

.PHONY: bench bench-top bench-tile mutants mutants-top mutants-tile early early-tile early-top ci signoff

bench: bench-top bench-tile

bench-top:
	$(SIGNOFF) run signoff/age_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(CHECK_OUT)/bench_top

bench-tile:
	$(SIGNOFF) run signoff/age_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(CHECK_OUT)/bench_tile

mutants: mutants-top mutants-tile

mutants-top:
	$(SIGNOFF) run signoff/age_top.toml -j $(SIGNOFF_JOBS) --only mutants --out $(CHECK_OUT)/mutants_top

mutants-tile:
	$(SIGNOFF) run signoff/age_tile.toml -j $(SIGNOFF_JOBS) --only mutants --out $(CHECK_OUT)/mutants_tile

# constraints and taps of each level before routing
early: early-tile early-top

early-tile: place-tile
	$(SIGNOFF) run signoff/age_tile.toml -j $(SIGNOFF_JOBS) --early build/age_tile/place/placed.def --out $(CHECK_OUT)/early_tile

early-top: synth-top
	$(SIGNOFF) run signoff/age_top.toml -j $(SIGNOFF_JOBS) --early build/age_top/synth/synth.v --out $(CHECK_OUT)/early_top

# what every landing must pass
# The equivalence check runs last, on the placed netlist with its scan chains
# stitched, because that is the last netlist that CI makes.
ci: test bench mutants place-tile check-floorplan flow-selftest early
	$(MAKE) equiv-tile EQUIV_TILE_NETLIST=build/age_tile/place/placed.v

# every level from the checkout to GDS, the whole sign-off of the tile and then
# the top, and the project's own checks on sign-off's netlists and extraction;
# only SIGNOFF PASS at both levels and passing own checks make this pass
SIGNOFF_OUT := build/signoff
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) layout
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	for level in age_tile age_top; do \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$$level \
	        > $(SIGNOFF_OUT)/$$level.log 2>&1; \
	    tail -n 1 $(SIGNOFF_OUT)/$$level.log; \
	    tail -n 1 $(SIGNOFF_OUT)/$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) -k own-checks \
	    FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/age_top/layout/final.v \
	    FLAT_TILE_NETLIST=$(SIGNOFF_OUT)/age_tile/layout/final.v \
	    FLAT_TOP_SPEF=$(SIGNOFF_OUT)/age_top/parasitics/%.spef \
	    FLAT_TILE_SPEF=$(SIGNOFF_OUT)/age_tile/parasitics/%.spef || status=1; \
	$(MAKE) check-routed || status=1; \
	$(MAKE) timing-893 || status=1; \
	$(MAKE) path-classes || status=1; \
	$(MAKE) crosstalk || status=1; \
	$(MAKE) crosstalk-893 || status=1; \
	$(MAKE) flat-coupling || status=1; \
	$(MAKE) clock-coupling || status=1; \
	$(MAKE) flat-coupled || status=1; \
	$(MAKE) noise || status=1; \
	$(MAKE) clock-tree-tile || status=1; \
	$(MAKE) clock-tree-top || status=1; \
	$(MAKE) sram-windows || status=1; \
	$(MAKE) flat-windows || status=1; \
	$(MAKE) over-tile-wire || status=1; \
	$(MAKE) views-compare || status=1; \
	$(MAKE) pin-compare || status=1; \
	$(MAKE) repair-buffers || status=1; \
	$(MAKE) power-breakdown || status=1; \
	exit $$status

# the 1.12 GHz grade: the same routed levels timed with the compute clock at
# 893 ps, each level in a run of its own with its own folder
TIMING_893_OUT := build/timing_893

.PHONY: timing-893
timing-893:
	mkdir -p $(TIMING_893_OUT)
	status=0; \
	for level in age_tile age_top; do \
	    $(SIGNOFF) run signoff/$$level.toml --only slack -j $(SIGNOFF_JOBS) -D func_sdc=constraints/$$level/func_893.sdc \
	        --out $(TIMING_893_OUT)/$$level > $(TIMING_893_OUT)/$$level.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR) |^figures' $(TIMING_893_OUT)/$$level.log; \
	    grep -q '^PASS  slack' $(TIMING_893_OUT)/$$level.log || status=1; \
	done; exit $$status

# the routed top's picture for the README, made small enough to commit, and
# the release 1.4 top with the spares that its ECO used and the nets it
# rewired (from the release 1.4 commit)
.PHONY: picture picture-eco
picture: runs/age_top_routed.png runs/age_tile_routed.png

runs/age_tile_routed.png: build/age_tile/route/final.def flow/age_tile/routed_picture.tcl
	PICTURE_DIR=build/age_tile/route QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/age_tile/routed_picture.tcl \
	    > build/age_tile/route/logs/picture.log 2>&1 || { tail -n 20 build/age_tile/route/logs/picture.log; exit 1; }
	convert build/age_tile/route/age_tile_routed.png -resize 320x -colors 64 -strip $@

runs/age_top_routed.png: build/age_top/route/final.def flow/age_top/routed_picture.tcl
	PICTURE_DIR=build/age_top/route QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/age_top/routed_picture.tcl \
	    > build/age_top/route/logs/picture.log 2>&1 || { tail -n 20 build/age_top/route/logs/picture.log; exit 1; }
	convert build/age_top/route/age_top_routed.png -resize 640x -colors 64 -strip $@

ECO_PICTURE_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef build/age_tile/route/age_tile.lef

picture-eco: runs/age_top_eco_1.4.png

runs/age_top_eco_1.4.png: build/age_top/eco/final.def build/age_top/eco/reports/spare_eco.rpt scripts/eco_picture.py
	python3 scripts/eco_picture.py --def build/age_top/eco/final.def --report build/age_top/eco/reports/spare_eco.rpt \
	    --lef $(ECO_PICTURE_LEFS) --width 640 --out $@

# each level's abstract keeps the outline and every signal pin shape of
# release 1.1, whose tables were written from its hand-off abstracts
.PHONY: pin-compare
pin-compare: build/age_tile/route/age_tile.lef build/age_top/route/age_top.lef
	status=0; for level in age_tile age_top; do \
	    python3 scripts/lef_pins.py --lef build/$$level/route/$$level.lef --against runs/release_1.1/pins_$$level.tsv || status=1; \
	done; exit $$status

# cells that layout added to each level, by repair and by where their chains
# end, with the routed length of the nets they drive and the worst setup slack
# through them at SS in the signed-off layout
# REPAIR_MAX_ADDED_TILE and REPAIR_MAX_ADDED_TOP, where set, fail a level with
# more added cells. Spare cells are counted apart.
REPAIR_THREADS := 4
# release 1.2 target of the top
REPAIR_MAX_ADDED_TOP ?= 9000

# $(call repair_buffers,LEVEL,SHORT,SYNTH,MAX_ADDED,MACRO_LIBS)
define repair_buffers
	REPAIR_CORNER=ss REPAIR_DB=$(SIGNOFF_OUT)/$(1)/layout/final.odb REPAIR_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/SS.spef \
	    REPAIR_SDC=constraints/$(1)/func.sdc REPAIR_MACRO_LIBS="$(5)" REPAIR_TABLE=build/own/repair_paths_$(2).tsv \
	    openroad -threads $(REPAIR_THREADS) -no_init -no_splash -exit scripts/repair_paths.tcl \
	    > build/own/repair_paths_$(2).log 2>&1 || { tail -n 5 build/own/repair_paths_$(2).log; exit 1; }
	tail -n 1 build/own/repair_paths_$(2).log
	python3 scripts/repair_buffers.py --synth $(3) --netlist $(SIGNOFF_OUT)/$(1)/layout/final.v \
	    --paths build/own/repair_paths_$(2).tsv $(if $(4),--max-added $(4)) --report build/own/repair_buffers_$(2).rpt
endef

.PHONY: repair-buffers
repair-buffers:
	@mkdir -p build/own
	$(call repair_buffers,age_tile,tile,build/age_tile/synth/synth.v,$(REPAIR_MAX_ADDED_TILE),)
	$(call repair_buffers,age_top,top,$(POWER_TOP_SYNTH),$(REPAIR_MAX_ADDED_TOP),$(TILE_ROUTE)/age_tile_ss.lib)

# bad inputs of the two checks above: a tile abstract with one drain pin
# moved by a track, and the tile held to one added cell
.PHONY: pin-compare-selftest repair-buffers-selftest
pin-compare-selftest: build/age_tile/route/age_tile.lef
	@mkdir -p build/own/selftest/pin_moved
	sed '0,/RECT  59.964 1.008 60.048 1.032/s//RECT  59.964 1.056 60.048 1.080/' build/age_tile/route/age_tile.lef \
	    > build/own/selftest/pin_moved/age_tile.lef
	! cmp -s build/age_tile/route/age_tile.lef build/own/selftest/pin_moved/age_tile.lef
	if python3 scripts/lef_pins.py --lef build/own/selftest/pin_moved/age_tile.lef --against runs/release_1.1/pins_age_tile.tsv \
	    > build/own/selftest/pin_moved/check.log 2>&1; then echo "pin_moved: the check passed on a bad input"; exit 1; fi
	grep -q '^FAIL missing or moved: drain_data\[0\]' build/own/selftest/pin_moved/check.log
	@echo "pin_moved: failed as expected"

repair-buffers-selftest:
	@mkdir -p build/own/selftest/too_many_added
	if python3 scripts/repair_buffers.py --synth build/age_tile/synth/synth.v --netlist $(SIGNOFF_OUT)/age_tile/layout/final.v \
	    --max-added 1 --report build/own/selftest/too_many_added/report.rpt > build/own/selftest/too_many_added/check.log 2>&1; \
	    then echo "too_many_added: the check passed on a bad input"; exit 1; fi
	grep -q 'repair buffers: FAIL .* cells added by layout, more than 1' build/own/selftest/too_many_added/check.log
	@echo "too_many_added: failed as expected"

# mutants of the clock gates that no port shows, each built on a
# copy of the RTL. The workload run must stop on the assertion named with it.
GATE_SELFTEST_OUT := $(CHECK_OUT)/gate_selftest
# the RTL to mutate
GATE_SELFTEST_RTL ?= rtl

# $(call gate_mutant,NAME,FILE,SED,ASSERTION)
define gate_mutant
	rm -rf $(GATE_SELFTEST_OUT)/$(1)
	mkdir -p $(GATE_SELFTEST_OUT)/$(1)
	cp -r $(GATE_SELFTEST_RTL) $(GATE_SELFTEST_OUT)/$(1)/rtl
	sed -i "$(3)" $(GATE_SELFTEST_OUT)/$(1)/rtl/$(2)
	if cmp -s $(GATE_SELFTEST_RTL)/$(2) $(GATE_SELFTEST_OUT)/$(1)/rtl/$(2); then echo "$(1): $(2) has no text to change"; exit 1; fi
	sed 's|^rtl/|$(GATE_SELFTEST_OUT)/$(1)/rtl/|; s|^+incdir+rtl$$|+incdir+$(GATE_SELFTEST_OUT)/$(1)/rtl|' $(SIM_OUT)/files.f \
	    > $(GATE_SELFTEST_OUT)/$(1)/files.f
	$(call SIM_BUILD,age_tb,$(GATE_SELFTEST_OUT)/$(1))
	if $(GATE_SELFTEST_OUT)/$(1)/verilator/Vage_tb +test=workload +period_ns=$(SIM_PERIOD_NS) < /dev/null \
	    > $(GATE_SELFTEST_OUT)/$(1)/run.log 2>&1; then echo "$(1): the bench passed on the mutant"; exit 1; fi
	grep -m 1 'Assertion failed in .*\.$(4):' $(GATE_SELFTEST_OUT)/$(1)/run.log \
	    || { echo "$(1): the run failed, but not on $(4)"; tail -n 5 $(GATE_SELFTEST_OUT)/$(1)/run.log; exit 1; }
	@echo "$(1): failed as expected"
endef

.PHONY: gate-selftest gate-selftest-sram-open gate-selftest-row-without-row gate-selftest-row-without-valid gate-selftest-row-select \
    gate-selftest-high-open gate-selftest-high-first gate-selftest-high-carry
gate-selftest: gate-selftest-sram-open gate-selftest-row-without-row gate-selftest-row-without-valid gate-selftest-row-select \
    gate-selftest-high-open gate-selftest-high-first gate-selftest-high-carry

gate-selftest-sram-open: $(SIM_OUT)/files.f
	$(call gate_mutant,sram_open,age_sram.v,s/\.enable(enable | !rst_n)/.enable(1'b1)/,ram_clock_on_access)

gate-selftest-row-without-row: $(SIM_OUT)/files.f
	$(call gate_mutant,row_without_row,age_drain.v,s/\.enable(valid2_q & (tile2_q\[2\] == ROW))/.enable(valid2_q)/,loads_after_row_read)

gate-selftest-row-without-valid: $(SIM_OUT)/files.f
	$(call gate_mutant,row_without_valid,age_drain.v,s/\.enable(valid2_q & (tile2_q\[2\] == ROW))/.enable(tile2_q[2] == ROW)/,loads_after_row_read)

gate-selftest-row-select: $(SIM_OUT)/files.f
	$(call gate_mutant,row_select_always,age_drain.v,s/if (valid2_q)/if (1'b1)/,row_changes_after_read)

gate-selftest-high-open: $(SIM_OUT)/files.f
	$(call gate_mutant,high_open,age_tile.v,s/\.enable(product_valid \& high_changes)/.enable(product_valid)/,high_clocked_on_change)

gate-selftest-high-first: $(SIM_OUT)/files.f
	$(call gate_mutant,high_first,age_tile.v,s/high_changes = product_first |/high_changes = 1'b1 |/,high_clocked_on_change)

gate-selftest-high-carry: $(SIM_OUT)/files.f
	$(call gate_mutant,high_carry,age_tile.v,s/(running\[16\] ^ accum_high\[0\])/1'b1/,high_clocked_on_change)
