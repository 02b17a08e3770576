# views for the chip, collected from the routed levels and sign-off's extraction

HANDOFF_DIR ?= build/handoff
HANDOFF_TILE_SPEF ?= build/signoff/age_tile/parasitics
HANDOFF_TOP_SPEF ?= build/signoff/age_top/parasitics
HANDOFF_THREADS ?= 4
HANDOFF_STA ?= sta
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_SRAM_LIB := $(ASAP7)/lib/NLDM/fakeram_256x64.lib

# the routed level that is handed off
handoff_route = build/$(1)/route

# $(call handoff_views,LEVEL,SPEF_DIR), each as VIEW,CORNER,SOURCE,NAME
# sign-off names its extractions after the corner in capitals (SS.spef)
handoff_views = gds,-,$(call handoff_route,$(1))/final.gds,$(1).gds \
    lef,-,$(call handoff_route,$(1))/$(1).lef,$(1).lef \
    $(foreach corner,$(HANDOFF_CORNERS),liberty,$(corner),$(call handoff_route,$(1))/$(1)_$(corner).lib,$(1)_$(corner).lib) \
    netlist,-,$(call handoff_route,$(1))/final.v,$(1).v \
    $(foreach corner,$(HANDOFF_CORNERS),spef,$(corner),$(2)/$(shell echo $(corner) | tr a-z A-Z).spef,$(1)_$(corner).spef)
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),sdc,$(mode),$(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc,$(1)_$(mode).sdc)

# $(call handoff_level,LEVEL,NAME,SPEF_DIR,MACRO_LIBERTY,DRAWN_CELLS,EMPTY_CELLS)
# Checks the views of one level against its routed database, writes the SDC of
# each mode from that database, reads each back in OpenSTA at every corner,
# checks the GDS and copies everything into HANDOFF_DIR/LEVEL. MACRO_LIBERTY
# names the corner as CORNER.
define handoff_level
.PHONY: handoff-$(2)
handoff-$(2):
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1) $(HANDOFF_DIR)/MANIFEST.*
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
	python3 scripts/handoff.py check --database $(call handoff_route,$(1))/final.odb $(call handoff_views,$(1),$(3)) \
	    || { test -d $(3) || echo "error: no sign-off run of $(1) in $(3): run make signoff, or set HANDOFF_$(shell echo $(2) | tr a-z A-Z)_SPEF to the parasitics folder of one"; exit 1; }

	for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_DIR)/logs/$(1)/sdc_$$$$mode.log; \
	    HANDOFF_LEVEL=$(1) ROUTE_DIR=$(call handoff_route,$(1)) SDC=constraints/$(1)/$$$$mode.sdc HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc \
	        $(LAYPNR) -threads $(HANDOFF_THREADS) -no_init -exit flow/common/handoff_sdc.tcl > $$$$log 2>&1 \
	        || { tail -n 20 $$$$log; exit 1; }; \
	done

	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_DIR)/logs/$(1)/sdc_$$$${mode}_$$$$corner.log; \
	    CHECK_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$$$mode.sdc CHECK_NETLIST=$(call handoff_route,$(1))/final.v CHECK_DESIGN=$(1) \
	        CHECK_CORNER=$$$$corner CHECK_MACRO_LIBERTY="$(subst CORNER,$$$$corner,$(4))" \
	        CHECK_LOG=$(HANDOFF_DIR)/logs/$(1)/sdc_$$$${mode}_$$$$corner.read.log \
	        $(HANDOFF_STA) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl \
	        > $$$$log 2>&1 || { tail -n 5 $$$$log; exit 1; }; \
	    grep '^sdc read back' $$$$log >> $(HANDOFF_DIR)/logs/$(1)/sdc.txt; \
	done; done
	cat $(HANDOFF_DIR)/logs/$(1)/sdc.txt

	$(KLAYOUT) -zz -r scripts/check_handoff_gds.py -rd gds=$(call handoff_route,$(1))/final.gds -rd top=$(1) \
	    -rd drawn="$(5)" -rd empty="$(6)" -rd note=$(HANDOFF_DIR)/logs/$(1)/gds.txt \
	    > $(HANDOFF_DIR)/logs/$(1)/gds.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/logs/$(1)/gds.log; exit 1; }
	cat $(HANDOFF_DIR)/logs/$(1)/gds.txt

	python3 scripts/handoff.py collect --level $(1) --database $(call handoff_route,$(1))/final.odb --into $(HANDOFF_DIR)/$(1) \
	    --listing $(HANDOFF_DIR)/logs/$(1)/views.tsv $(call handoff_views,$(1),$(3)) $(call handoff_sdc,$(1))
endef

$(eval $(call handoff_level,age_tile,tile,$(HANDOFF_TILE_SPEF),,,))
$(eval $(call handoff_level,age_top,top,$(HANDOFF_TOP_SPEF),$(HANDOFF_SRAM_LIB) build/age_tile/route/age_tile_CORNER.lib,age_tile,fakeram_256x64))

.PHONY: handoff
handoff: handoff-tile handoff-top
	python3 scripts/handoff.py manifest --dir $(HANDOFF_DIR) \
	    $(foreach level,age_tile age_top,--note $(level),$(HANDOFF_DIR)/logs/$(level)/gds.txt \
	        --note $(level),$(HANDOFF_DIR)/logs/$(level)/sdc.txt) \
	    age_tile age_top
	cat $(HANDOFF_DIR)/MANIFEST.txt

# bad inputs
# each check must fail on its case with its own message, not with a crash
HANDOFF_SELFTEST_DIR ?= build/handoff_selftest
HANDOFF_CASES := sdc_misspelt_port sdc_sources_signoff gds_empty_tile view_older spef_missing

handoff_check_sdc = CHECK_SDC=$(1) CHECK_NETLIST=build/age_tile/route/final.v CHECK_DESIGN=age_tile CHECK_CORNER=ss \
    CHECK_LOG=$(2) $(HANDOFF_STA) -threads $(HANDOFF_THREADS) -no_init -no_splash -exit scripts/check_handoff_sdc.tcl

handoff_case_sdc_misspelt_port = sh tests/cases/sdc_written_misspelt_port.sh $(HANDOFF_DIR)/age_tile/age_tile_func.sdc $(1)/bad.sdc \
    && $(call handoff_check_sdc,$(1)/bad.sdc,$(1)/read.log)
handoff_expect_sdc_misspelt_port := port .drain_reed. not found
handoff_case_sdc_sources_signoff = $(call handoff_check_sdc,constraints/age_tile/func.sdc,$(1)/read.log)
handoff_expect_sdc_sources_signoff := still sources other files
handoff_case_gds_empty_tile = $(KLAYOUT) -zz -r tests/cases/gds_empty_tile.py -rd out=$(1)/bad.gds \
    && $(KLAYOUT) -zz -r scripts/check_handoff_gds.py -rd gds=$(1)/bad.gds -rd top=age_top -rd drawn=age_tile \
    -rd empty=fakeram_256x64 -rd note=$(1)/gds.txt
handoff_expect_gds_empty_tile := age_tile has no layout
handoff_case_view_older = touch $(1)/final.odb \
    && python3 scripts/handoff.py check --database $(1)/final.odb lef,-,build/age_tile/route/age_tile.lef,age_tile.lef
handoff_expect_view_older := age_tile.lef is older than
handoff_case_spef_missing = python3 scripts/handoff.py check --database build/age_tile/route/final.odb \
    spef,ss,$(1)/signoff/parasitics/SS.spef,age_tile_ss.spef
handoff_expect_spef_missing := parasitics is missing

# $(call handoff_case,NAME)
define handoff_case
.PHONY: handoff-selftest-$(1)
handoff-selftest-$(1):
	@rm -rf $(HANDOFF_SELFTEST_DIR)/$(1)
	@mkdir -p $(HANDOFF_SELFTEST_DIR)/$(1)
	@($(call handoff_case_$(1),$(HANDOFF_SELFTEST_DIR)/$(1))) > $(HANDOFF_SELFTEST_DIR)/$(1)/check.log 2>&1; \
	    status=$$$$?; log=$(HANDOFF_SELFTEST_DIR)/$(1)/check.log; \
	    if [ $$$$status -eq 0 ]; then echo "$(1): the check passed on a bad input"; exit 1; fi; \
	    if ! grep -q -e '$(handoff_expect_$(1))' $$$$log; then \
	        echo "$(1): the check failed, but not with '$(handoff_expect_$(1))'"; tail -n 20 $$$$log; exit 1; fi; \
	    echo "$(1): the check failed as expected: $$$$(grep -m 1 -e '$(handoff_expect_$(1))' $$$$log)"
endef
$(foreach case,$(HANDOFF_CASES),$(eval $(call handoff_case,$(case))))

.PHONY: handoff-selftest
handoff-selftest: $(addprefix handoff-selftest-,$(HANDOFF_CASES))
	@echo "handoff-selftest: each of the $(words $(HANDOFF_CASES)) bad inputs failed its check"
