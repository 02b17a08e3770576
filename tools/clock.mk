# Clock nets with coupling: each level's clock nets are read again with their
# couplings counted by the switching windows of their neighbours, late and
# early, beside the bound that counts every neighbour. Data nets keep the
# crosstalk estimate.
CLOCK_OUT_DIR := build/clock

# $(call clock_coupling_run,LEVEL,NAME,CORNER,MODE)
define clock_coupling_run
.PHONY: clock-coupling-$(2)-$(3)-$(4)
clock-coupling-$(2)-$(3)-$(4):
	@mkdir -p $(CLOCK_OUT_DIR)
	@rm -f $(CLOCK_OUT_DIR)/$(2)_$(3)_$(4).rpt
	CLOCK_LEVEL=$(1) CLOCK_CORNER=$(3) CLOCK_MODE=$(4) CLOCK_REPORT=$(CLOCK_OUT_DIR)/$(2)_$(3)_$(4).rpt \
	    CLOCK_OUT=$(CLOCK_OUT_DIR)/$(2)_$(3)_$(4) LAYOUT_THREADS=$(CROSSTALK_THREADS) \
	    $(LAYPNR) -threads $(CROSSTALK_THREADS) -no_init -exit tools/clock_coupling.tcl \
	    > $(CLOCK_OUT_DIR)/$(2)_$(3)_$(4).log 2>&1; status=$$$$?; \
	    if [ -s $(CLOCK_OUT_DIR)/$(2)_$(3)_$(4).rpt ]; then tail -n 1 $(CLOCK_OUT_DIR)/$(2)_$(3)_$(4).rpt; \
	    else tail -n 5 $(CLOCK_OUT_DIR)/$(2)_$(3)_$(4).log; status=1; fi; \
	    if [ $$$$status -ne 0 ] && ! tail -n 1 $(CLOCK_OUT_DIR)/$(2)_$(3)_$(4).rpt 2>/dev/null | grep -q '^FAIL'; then \
	        echo "FAIL clock coupling $(1) $(3) $(4): the session ended with status $$$$status before its verdict"; fi; \
	    exit $$$$status
endef
$(foreach corner,ss ff,$(foreach mode,func shift,$(eval $(call clock_coupling_run,age_tile,tile,$(corner),$(mode)))))
$(foreach corner,ss ff,$(foreach mode,func shift,$(eval $(call clock_coupling_run,age_top,top,$(corner),$(mode)))))

CLOCK_COUPLING_RUNS := $(foreach level,tile top,$(foreach corner,ss ff,$(foreach mode,func shift,$(level)-$(corner)-$(mode))))

.PHONY: clock-coupling clock-coupling-selftest
clock-coupling:
	@failed=""; for run in $(CLOCK_COUPLING_RUNS); do \
	    $(MAKE) --no-print-directory clock-coupling-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL clock coupling: $$(echo $$failed | wc -w) of $(words $(CLOCK_COUPLING_RUNS)) runs fail ($$(echo $$failed))"; exit 1; fi; \
	echo "PASS clock coupling: all $(words $(CLOCK_COUPLING_RUNS)) runs pass"

# a clock file that lacks one clock net must fail the check
CLOCK_SELFTEST_NET ?= clknet_leaf_23
clock-coupling-selftest:
	@mkdir -p $(CLOCK_OUT_DIR)
	@CLOCK_LEVEL=age_tile CLOCK_CORNER=ss CLOCK_MODE=func CLOCK_REPORT=$(CLOCK_OUT_DIR)/selftest.rpt \
	    CLOCK_OUT=$(CLOCK_OUT_DIR)/selftest CLOCK_DROP_NET=$(CLOCK_SELFTEST_NET) LAYOUT_THREADS=$(CROSSTALK_THREADS) \
	    $(LAYPNR) -threads $(CROSSTALK_THREADS) -no_init -exit tools/clock_coupling.tcl \
	    > $(CLOCK_OUT_DIR)/selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL clock-coupling-selftest: a file without $(CLOCK_SELFTEST_NET) passed"; exit 1; fi; \
	if ! grep -q "^FAIL clock coupling .*do not carry the file's capacitance.*$(CLOCK_SELFTEST_NET) " $(CLOCK_OUT_DIR)/selftest.log; then \
	    tail -n 5 $(CLOCK_OUT_DIR)/selftest.log; echo "FAIL clock-coupling-selftest: the check failed, but not on the missing net"; exit 1; fi; \
	echo "PASS clock-coupling-selftest: failed as expected: $$(grep -m 1 '^FAIL clock coupling' $(CLOCK_OUT_DIR)/selftest.log | cut -c1-160)"

# The top's trunk, tile clock pins and balance, and each SRAM's clock pin
# against its own window, on the routed top, one corner and mode a session;
# each report fails on a miss, and on a copy made bad on purpose
# $(call top_clock_run,SCRIPT,PREFIX,NAME,CORNER,MODE,VARIABLES)
define top_clock_run
.PHONY: $(3)-$(4)-$(5)
$(3)-$(4)-$(5): $(TOP_ROUTE)/final.odb
	$(2)_CORNER=$(4) $(2)_MODE=$(5) $(6) LAYOUT_THREADS=$(PNR_THREADS) $(LAYPNR) -threads $(PNR_THREADS) -no_init -exit \
	    scripts/$(1).tcl > $(TOP_ROUTE)/logs/$(3)_$(4)_$(5).log 2>&1; status=$$$$?; \
	    tail -n 1 $(TOP_ROUTE)/logs/$(3)_$(4)_$(5).log; exit $$$$status
endef
$(foreach corner,ss ff,$(foreach mode,func shift,$(eval $(call top_clock_run,top_clock_tree,CLOCK_TREE,clock-tree-top,$(corner),$(mode),))))
$(foreach corner,ss ff,$(foreach mode,func shift,$(eval $(call top_clock_run,sram_windows,SRAM_WINDOWS,sram-windows,$(corner),$(mode),))))
$(eval $(call top_clock_run,top_clock_tree,CLOCK_TREE,clock-tree-top-selftest,ss,func,CLOCK_TREE_SELFTEST=1 CLOCK_TREE_REPORT=$(TOP_ROUTE)/reports/clock_tree_selftest.rpt))
$(eval $(call top_clock_run,sram_windows,SRAM_WINDOWS,sram-windows-selftest,ss,func,SRAM_WINDOWS_SELFTEST=1 SRAM_WINDOWS_REPORT=$(TOP_ROUTE)/reports/sram_windows_selftest.rpt))

TOP_CLOCK_RUNS := $(foreach corner,ss ff,$(foreach mode,func shift,$(corner)-$(mode)))

.PHONY: clock-tree-top sram-windows top-clock-selftest
clock-tree-top:
	@failed=""; for run in $(TOP_CLOCK_RUNS); do \
	    $(MAKE) --no-print-directory clock-tree-top-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL top clock tree:$$failed"; exit 1; fi; echo "PASS top clock tree: all runs pass"

sram-windows:
	@failed=""; for run in $(TOP_CLOCK_RUNS); do \
	    $(MAKE) --no-print-directory sram-windows-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL SRAM windows:$$failed"; exit 1; fi; echo "PASS SRAM windows: all runs pass"

# both reports must fail on their bad copies
top-clock-selftest:
	@for run in clock-tree-top-selftest-ss-func sram-windows-selftest-ss-func; do \
	    if $(MAKE) --no-print-directory $$run > /dev/null 2>&1; then echo "FAIL $$run: a bad copy passed"; exit 1; fi; \
	    echo "PASS $$run: failed as expected"; \
	done
