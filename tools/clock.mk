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
