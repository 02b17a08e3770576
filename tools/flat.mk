LAYPNR ?= laypnr
FLAT_OUT ?= build/flat
FLAT_CORNER ?= ss
FLAT_THREADS ?= 4
FLAT_LEVEL_PAIRS ?= 8625289
FLAT_LEVEL_COUPLED_FF ?= 97789.8
FLAT_SELFTEST_TILE ?= u_tile5
FLAT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
FLAT_MERGE = python3 scripts/flat_def.py --top build/age_top/route/final.def --tile build/age_tile/route/final.def \
    $(addprefix --lef ,$(FLAT_LEFS))

# $(call flat_extract_session,DEF,OUT,VARIABLES)
# One layout session on the flat DEF that checks it against the levels,
# extracts it with couplings by pairs and compares the counts with the sum of
# the levels. Time and peak memory go to OUT/flat_extract.time.
define flat_extract_session
	@mkdir -p $(2)
	FLAT_DEF=$(1) FLAT_OUT=$(2) FLAT_CORNER=$(FLAT_CORNER) FLAT_LEVEL_PAIRS=$(FLAT_LEVEL_PAIRS) \
	    FLAT_LEVEL_COUPLED_FF=$(FLAT_LEVEL_COUPLED_FF) $(3) /usr/bin/time -v -o $(2)/flat_extract.time \
	    $(LAYPNR) -threads $(FLAT_THREADS) -no_init -exit tools/flat_extract.tcl > $(2)/flat_extract.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL) flat extract|^Error' $(2)/flat_extract.log || { tail -n 20 $(2)/flat_extract.log; status=1; }; \
	    grep -E 'Elapsed|Maximum resident' $(2)/flat_extract.time; exit $$status
endef

.PHONY: flat-def flat-extract flat-extract-selftest

flat-def:
	@mkdir -p $(FLAT_OUT)
	/usr/bin/time -v -o $(FLAT_OUT)/flat_def.time $(FLAT_MERGE) --output $(FLAT_OUT)/flat.def --map $(FLAT_OUT)/flat_joins.tsv
	@grep -E 'Elapsed|Maximum resident' $(FLAT_OUT)/flat_def.time

flat-extract:
	@test -s $(FLAT_OUT)/flat.def || { echo "flat-extract: $(FLAT_OUT)/flat.def is missing, run make flat-def"; exit 1; }
	$(call flat_extract_session,$(FLAT_OUT)/flat.def,$(FLAT_OUT))

# A flat DEF without the nets of one tile must fail on the netlist comparison
# and the pair count, and one without the wires of a tile's nets on the
# connection check.
# $(call flat_selftest_case,NAME,MERGE OPTION,EXPECTED FAILURE)
define flat_selftest_case
	@mkdir -p $(FLAT_OUT)/selftest/$(1)
	$(FLAT_MERGE) $(2) $(FLAT_SELFTEST_TILE) --output $(FLAT_OUT)/selftest/$(1)/flat.def --map $(FLAT_OUT)/selftest/$(1)/flat_joins.tsv
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-extract-selftest-run FLAT_SELFTEST_CASE=$(1); status=$$?; \
	if [ $$status -eq 0 ]; then echo "flat-extract-selftest: $(1) passed"; exit 1; fi; \
	if ! grep -q '^FAIL flat extract .*$(3)' $(FLAT_OUT)/selftest/$(1)/flat_extract.log; then \
	    echo "flat-extract-selftest: $(1) failed, but not on $(3)"; exit 1; fi; \
	echo "flat-extract-selftest: $(1) failed as expected"
endef

flat-extract-selftest:
	$(call flat_selftest_case,no_tile_nets,--drop-tile-nets,netlist comparison: FAIL.*pairs [0-9]* below)
	$(call flat_selftest_case,no_tile_wires,--drop-tile-routing,Open [0-9]*; extraction stopped)

.PHONY: flat-extract-selftest-run
flat-extract-selftest-run:
	$(call flat_extract_session,$(FLAT_OUT)/selftest/$(FLAT_SELFTEST_CASE)/flat.def,$(FLAT_OUT)/selftest/$(FLAT_SELFTEST_CASE),FLAT_SAVE=0)
