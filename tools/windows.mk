LAYPNR ?= laypnr
WINDOWS_OUT ?= build/windows
WINDOWS_THREADS ?= 4
WINDOWS_FLAT_DEF ?= build/flat/flat.def
WINDOWS_FLAT_JOINS ?= build/flat/flat_joins.tsv
WINDOWS_TILE_DB ?= build/age_tile/route/final.odb
TILE_WINDOWS_FILE := flow/age_tile/delivered_windows.tsv

# $(call port_arrivals_run,LEVEL,CORNER,DATABASE,VARIABLES)
# One session that times the level with and without the coupling estimate in
# both modes and writes the arrival window at the loads of every tile input.
define port_arrivals_run
.PHONY: port-arrivals-$(1)-$(2)
port-arrivals-$(1)-$(2):
	@mkdir -p $(WINDOWS_OUT)
	@ARRIVALS_LEVEL=$(1) ARRIVALS_CORNER=$(2) ARRIVALS_DB=$(3) ARRIVALS_OUT=$(WINDOWS_OUT)/$(1)_$(2).tsv $(4) \
	    /usr/bin/time -v -o $(WINDOWS_OUT)/$(1)_$(2).time $(LAYPNR) -threads $(WINDOWS_THREADS) -no_init -exit \
	    tools/port_arrivals.tcl > $(WINDOWS_OUT)/$(1)_$(2).log 2>&1 || { tail -n 20 $(WINDOWS_OUT)/$(1)_$(2).log; exit 1; }
	@tail -n 1 $(WINDOWS_OUT)/$(1)_$(2).log
endef
$(foreach corner,ss ff,$(eval $(call port_arrivals_run,tile,$(corner),$(WINDOWS_TILE_DB),)))
$(foreach corner,ss ff,$(eval $(call port_arrivals_run,flat,$(corner),$(WINDOWS_FLAT_DEF),ARRIVALS_JOINS=$(WINDOWS_FLAT_JOINS))))

WINDOWS_ARRIVALS := --tile $(WINDOWS_OUT)/tile_ss.tsv $(WINDOWS_OUT)/tile_ff.tsv \
    --flat $(WINDOWS_OUT)/flat_ss.tsv $(WINDOWS_OUT)/flat_ff.tsv

.PHONY: port-arrivals flat-windows flat-windows-report delivered-windows flat-windows-selftest windows-tile-selftest

port-arrivals:
	@status=0; for run in tile-ss tile-ff flat-ss flat-ff; do \
	    $(MAKE) --no-print-directory port-arrivals-$$run || status=1; \
	done; exit $$status

# every flat arrival at every tile input inside the tile's budget window, with
# the flat layout's worst tile ends shown beside it
flat-windows: port-arrivals
	@$(MAKE) --no-print-directory flat-windows-report

flat-windows-report:
	python3 scripts/port_windows.py check $(WINDOWS_ARRIVALS) --output $(WINDOWS_OUT)/flat_windows.rpt \
	    --ends $(WINDOWS_OUT)/flat_ss_ends.tsv $(WINDOWS_OUT)/flat_ff_ends.tsv

# the windows that the top delivers, for the tile's windows stage only
delivered-windows: port-arrivals
	python3 scripts/port_windows.py windows $(WINDOWS_ARRIVALS) --output $(TILE_WINDOWS_FILE) \
	    --command "make delivered-windows"

# bad copies of the arrivals and a missing ends table must fail the check, and
# a copy with every flat arrival set inside its window must pass
flat-windows-selftest:
	python3 scripts/port_windows.py selftest $(WINDOWS_ARRIVALS) --output $(WINDOWS_OUT)/selftest

# the windows stage must refuse a window narrower than its budget and a file
# without a window for every port
WINDOWS_SELFTEST_OUT := $(WINDOWS_OUT)/selftest/stage
define windows_stage_case
	@mkdir -p $(WINDOWS_SELFTEST_OUT)
	$(2) < $(TILE_WINDOWS_FILE) > $(WINDOWS_SELFTEST_OUT)/$(1).tsv
	@WINDOWS_FILE=$(WINDOWS_SELFTEST_OUT)/$(1).tsv WINDOWS_TO=windows_selftest WINDOWS_HOOKS=$(CURDIR)/tools/windows_hooks.tcl \
	    LAYOUT_THREADS=$(WINDOWS_THREADS) $(LAYPNR) -threads $(WINDOWS_THREADS) -no_init -exit flow/age_tile/windows.tcl \
	    > $(WINDOWS_SELFTEST_OUT)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "windows-tile-selftest: $(1) passed"; exit 1; fi; \
	if ! grep -q '$(3)' $(WINDOWS_SELFTEST_OUT)/$(1).log; then \
	    echo "windows-tile-selftest: $(1) failed, but not on '$(3)'"; tail -n 5 $(WINDOWS_SELFTEST_OUT)/$(1).log; exit 1; fi; \
	echo "windows-tile-selftest: $(1) failed as expected: $$(grep -m 1 '$(3)' $(WINDOWS_SELFTEST_OUT)/$(1).log)"
endef

windows-tile-selftest:
	$(call windows_stage_case,narrowed,awk 'BEGIN { FS = OFS = "\t" } $$1 == "ss" && $$3 == "feed_wgt[5]" { $$7 = $$5 - 1 } { print }',narrower than its budget)
	$(call windows_stage_case,no_port,grep -v 'feed_act\[3\]',no func window for 1 ports)

# The tile twice under two instance names, with the same inputs, clock and
# parasitics, shows how far the estimate's term for inputs that switch
# together goes by the names alone.
NAMES_OUT := $(WINDOWS_OUT)/names
JOINT_NAMES ?= u_tile0 u_tile4

# $(call joint_names_run,OUT,INSTANCES)
define joint_names_run
	@mkdir -p $(1)
	python3 scripts/tile_pair.py --netlist build/age_tile/route/final.v --names $(JOINT_NAMES) --output $(1)/pair.v
	@NAMES_PAIR=$(1)/pair.v NAMES_INSTANCES="$(2)" NAMES_REPORT=$(1)/joint_names.rpt \
	    $(LAYPNR) -threads $(WINDOWS_THREADS) -no_init -exit tools/joint_names.tcl > $(1)/joint_names.log 2>&1 \
	    || { tail -n 3 $(1)/joint_names.log; exit 1; }
	@tail -n 1 $(1)/joint_names.rpt
endef

.PHONY: joint-names joint-names-selftest
joint-names:
	$(call joint_names_run,$(NAMES_OUT),$(JOINT_NAMES))

# an instance that the pair does not hold must stop the report
joint-names-selftest:
	@$(MAKE) --no-print-directory joint-names-selftest-run > /dev/null 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "joint-names-selftest: a pair without u_tile9 passed"; exit 1; fi; \
	if ! grep -q 'no instance u_tile9' $(NAMES_OUT)/selftest/joint_names.log; then \
	    echo "joint-names-selftest: failed, but not on the missing instance"; exit 1; fi; \
	echo "joint-names-selftest: failed as expected: $$(grep -m 1 'no instance u_tile9' $(NAMES_OUT)/selftest/joint_names.log)"

.PHONY: joint-names-selftest-run
joint-names-selftest-run:
	$(call joint_names_run,$(NAMES_OUT)/selftest,u_tile0 u_tile9)
