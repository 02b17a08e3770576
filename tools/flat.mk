LAYPNR ?= laypnr
FLAT_OUT ?= build/flat
FLAT_CORNER ?= ss
FLAT_THREADS ?= 4
# the levels' couplings from their crosstalk checks at SS: the top's and eight
# times the tile's; a level without its report gives no sum, and the session
# then stops on the unset variable
crosstalk_couplings = $(shell sed -n 's/^couplings: [0-9]* of [0-9]* nets, \([0-9]*\) pairs; wires [0-9.]* fF, of which coupled \([0-9.]*\) fF.*/\1 \2/p' build/$(1)/route/reports/crosstalk_ss.rpt 2>/dev/null)
FLAT_LEVEL_PAIRS ?= $(shell echo $(call crosstalk_couplings,age_top) $(call crosstalk_couplings,age_tile) | awk 'NF == 4 { print $$1 + 8 * $$3 }')
FLAT_LEVEL_COUPLED_FF ?= $(shell echo $(call crosstalk_couplings,age_top) $(call crosstalk_couplings,age_tile) | awk 'NF == 4 { printf "%.1f", $$2 + 8 * $$4 }')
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
	    grep -E 'Elapsed|Maximum resident' $(2)/flat_extract.time; \
	    if [ $$status -ne 0 ] && ! grep -q '^FAIL flat extract' $(2)/flat_extract.log; then \
	        echo "FAIL flat extract $(FLAT_CORNER): the session ended with status $$status before its verdict"; fi; exit $$status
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
	if [ $$status -eq 0 ]; then echo "FAIL flat-extract-selftest: $(1) passed"; exit 1; fi; \
	if ! grep -q '^FAIL flat extract .*$(3)' $(FLAT_OUT)/selftest/$(1)/flat_extract.log; then \
	    echo "FAIL flat-extract-selftest: $(1) failed, but not on $(3)"; exit 1; fi; \
	echo "PASS flat-extract-selftest: $(1) failed as expected"
endef

flat-extract-selftest:
	$(call flat_selftest_case,no_tile_nets,--drop-tile-nets,netlist comparison: FAIL.*pairs [0-9]* below)
	$(call flat_selftest_case,no_tile_wires,--drop-tile-routing,Open [0-9]*; extraction stopped)

.PHONY: flat-extract-selftest-run
flat-extract-selftest-run:
	$(call flat_extract_session,$(FLAT_OUT)/selftest/$(FLAT_SELFTEST_CASE)/flat.def,$(FLAT_OUT)/selftest/$(FLAT_SELFTEST_CASE),FLAT_SAVE=0)

# Flat timing with coupling: the ten boundary groups on the flat layout, with
# the data estimate and the clock nets' coupling by window. The top's fill over
# the tiles takes part of the couplings between tile wires, and its metal over
# a tile changes the tile's own paths, so trust rests on a control layout
# without that fill: it must reach the levels' summed couplings, and a
# register path inside one tile must time within 1 ps of the tile alone with
# the top's M6 and M7 straps over it, both without coupling.
FLAT_COUPLING_OUT := $(FLAT_OUT)/coupling
FLAT_CONTROL_OUT := $(FLAT_OUT)/control
FLAT_REFERENCE_TILE ?= u_tile0
FLAT_STRAPS_DEF := $(FLAT_CONTROL_OUT)/straps_$(FLAT_REFERENCE_TILE).def
FLAT_TRUST := $(FLAT_CONTROL_OUT)/ss_func.rpt

.PHONY: flat-def-control flat-def-straps flat-coupled flat-coupled-control flat-coupled-selftest flat-trust-selftest

flat-def-control:
	@mkdir -p $(FLAT_CONTROL_OUT)
	$(FLAT_MERGE) --no-top-fill-over-tiles --output $(FLAT_CONTROL_OUT)/flat.def --map $(FLAT_CONTROL_OUT)/flat_joins.tsv

flat-def-straps:
	@mkdir -p $(FLAT_CONTROL_OUT)
	python3 scripts/tile_straps_def.py --top build/age_top/route/final.def --tile build/age_tile/route/final.def \
	    --instance $(FLAT_REFERENCE_TILE) --layers M6,M7 --output $(FLAT_STRAPS_DEF)

# $(call tile_reference_run,CORNER)
define tile_reference_run
.PHONY: tile-reference-$(1)
tile-reference-$(1):
	@mkdir -p $(FLAT_COUPLING_OUT)
	@REFERENCE_CORNER=$(1) REFERENCE_FILE=$(FLAT_COUPLING_OUT)/tile_reference_$(1).tsv LAYOUT_THREADS=$(FLAT_THREADS) \
	    $(LAYPNR) -threads $(FLAT_THREADS) -no_init -exit tools/tile_reference.tcl > $(FLAT_COUPLING_OUT)/tile_reference_$(1).log 2>&1 \
	    || { tail -n 5 $(FLAT_COUPLING_OUT)/tile_reference_$(1).log; echo "FAIL tile reference $(1): the session stopped"; exit 1; }
	@tail -n 1 $(FLAT_COUPLING_OUT)/tile_reference_$(1).log
endef
$(foreach corner,ss ff,$(eval $(call tile_reference_run,$(corner))))

# $(call tile_straps_session,DEF,OUT)
# the reference path of the tile alone, timed without coupling on a tile DEF
define tile_straps_session
	@mkdir -p $(dir $(2))
	@REFERENCE_CORNER=ss REFERENCE_FILE=$(2) REFERENCE_DEF=$(1) REFERENCE_PATH=$(FLAT_COUPLING_OUT)/tile_reference_ss.tsv \
	    LAYOUT_THREADS=$(FLAT_THREADS) $(LAYPNR) -threads $(FLAT_THREADS) -no_init -exit tools/tile_reference.tcl \
	    > $(basename $(2)).log 2>&1 || { tail -n 5 $(basename $(2)).log; echo "FAIL tile reference on $(1): the session stopped"; exit 1; }
	@tail -n 1 $(basename $(2)).log
endef

.PHONY: tile-reference-straps-ss
tile-reference-straps-ss: tile-reference-ss flat-def-straps
	$(call tile_straps_session,$(FLAT_STRAPS_DEF),$(FLAT_CONTROL_OUT)/straps_reference_ss.tsv)

# $(call flat_coupling_session,CORNER,MODE,DEF,JOINS,OUT,VARIABLES)
define flat_coupling_session
	@mkdir -p $(5)
	@FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_DB=$(3) FLAT_JOINS=$(4) FLAT_REPORT=$(5)/$(1)_$(2).rpt FLAT_WORK=$(5)/$(1)_$(2) \
	    FLAT_LEVEL_PAIRS=$(FLAT_LEVEL_PAIRS) FLAT_LEVEL_COUPLED_FF=$(FLAT_LEVEL_COUPLED_FF) FLAT_REFERENCE_TILE=$(FLAT_REFERENCE_TILE) $(6) \
	    /usr/bin/time -v -o $(5)/$(1)_$(2).time $(LAYPNR) -threads $(FLAT_THREADS) -no_init -exit tools/flat_coupling.tcl \
	    > $(5)/$(1)_$(2).log 2>&1; status=$$?; \
	    if [ -s $(5)/$(1)_$(2).rpt ]; then tail -n 1 $(5)/$(1)_$(2).rpt; else tail -n 5 $(5)/$(1)_$(2).log; status=1; fi; \
	    if [ $$status -ne 0 ] && tail -n 1 $(5)/$(1)_$(2).rpt 2>/dev/null | grep -q '^PASS'; then \
	        echo "FAIL flat session $(1) $(2): exit status $$status after a passing report"; fi; exit $$status
endef

flat-coupled-control: tile-reference-ss tile-reference-straps-ss
	$(call flat_coupling_session,ss,func,$(FLAT_CONTROL_OUT)/flat.def,$(FLAT_CONTROL_OUT)/flat_joins.tsv,$(FLAT_CONTROL_OUT),\
	    FLAT_EXTRACT_ONLY=1 FLAT_REFERENCE=$(FLAT_COUPLING_OUT)/tile_reference_ss.tsv FLAT_STRAPS_REFERENCE=$(FLAT_CONTROL_OUT)/straps_reference_ss.tsv)

# $(call flat_coupling_run,CORNER,MODE)
define flat_coupling_run
.PHONY: flat-coupled-$(1)-$(2)
flat-coupled-$(1)-$(2): $(if $(filter func,$(2)),tile-reference-$(1))
	$$(call flat_coupling_session,$(1),$(2),$(FLAT_OUT)/flat.def,$(FLAT_OUT)/flat_joins.tsv,$(FLAT_COUPLING_OUT),\
	    FLAT_TRUST=$(FLAT_TRUST) $(if $(filter func,$(2)),FLAT_REFERENCE=$(FLAT_COUPLING_OUT)/tile_reference_$(1).tsv))
endef
$(foreach corner,ss ff,$(foreach mode,func shift,$(eval $(call flat_coupling_run,$(corner),$(mode)))))

FLAT_COUPLING_RUNS := ss-func ff-func ss-shift ff-shift

# the control runs first, since every flat session takes its trust from it
flat-coupled:
	@$(MAKE) --no-print-directory flat-def flat-def-control
	@failed=""; $(MAKE) --no-print-directory flat-coupled-control || failed="control"; \
	for run in $(FLAT_COUPLING_RUNS); do \
	    $(MAKE) --no-print-directory flat-coupled-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL flat coupled: $$(echo $$failed | wc -w) of 5 sessions fail ($$(echo $$failed))"; exit 1; fi; \
	echo "PASS flat coupled: the control and 4 flat sessions pass"

# Bad inputs for the trust rule: a control without the wires of one tile's
# nets must fall short of the levels' couplings, the tile alone without the
# top's straps must miss the control's reference path, and a flat session
# must fail on a failing control.
FLAT_TRUST_SELFTEST := $(FLAT_OUT)/selftest/trust

# $(call flat_trust_expect,NAME,TARGET,REPORT,PATTERN)
define flat_trust_expect
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) > $(FLAT_TRUST_SELFTEST)/$(1).out 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL $(1): the check passed on a bad input"; exit 1; fi; \
	if ! tail -n 1 $(strip $(3)) 2>/dev/null | grep -q -E '$(strip $(4))'; then \
	    tail -n 5 $(FLAT_TRUST_SELFTEST)/$(1).out; echo "FAIL $(1): the check failed, but not on its own reason"; exit 1; fi; \
	echo "PASS $(1): failed as expected: $$(tail -n 1 $(strip $(3)) | cut -c1-220)"
endef

flat-trust-selftest: tile-reference-ss tile-reference-straps-ss
	@mkdir -p $(FLAT_TRUST_SELFTEST)/no_tile_wires $(FLAT_TRUST_SELFTEST)/no_straps
	$(FLAT_MERGE) --no-top-fill-over-tiles --drop-tile-routing $(FLAT_SELFTEST_TILE) \
	    --output $(FLAT_TRUST_SELFTEST)/no_tile_wires/flat.def --map $(FLAT_TRUST_SELFTEST)/no_tile_wires/flat_joins.tsv
	$(call flat_trust_expect,trust-no-tile-wires,flat-trust-selftest-run FLAT_SELFTEST_CASE=no_tile_wires \
	    FLAT_SELFTEST_DEF=$(FLAT_TRUST_SELFTEST)/no_tile_wires/flat.def FLAT_SELFTEST_STRAPS=$(FLAT_CONTROL_OUT)/straps_reference_ss.tsv,\
	    $(FLAT_TRUST_SELFTEST)/no_tile_wires/ss_func.rpt,^FAIL flat trust ss: .*pairs [0-9]+ below)
	$(call tile_straps_session,build/age_tile/route/final.def,$(FLAT_TRUST_SELFTEST)/no_straps/straps_reference_ss.tsv)
	$(call flat_trust_expect,trust-no-straps,flat-trust-selftest-run FLAT_SELFTEST_CASE=no_straps \
	    FLAT_SELFTEST_DEF=$(FLAT_CONTROL_OUT)/flat.def FLAT_SELFTEST_STRAPS=$(FLAT_TRUST_SELFTEST)/no_straps/straps_reference_ss.tsv,\
	    $(FLAT_TRUST_SELFTEST)/no_straps/ss_func.rpt,^FAIL flat trust ss: .*reference path differs)

.PHONY: flat-trust-selftest-run
flat-trust-selftest-run:
	$(call flat_coupling_session,ss,func,$(FLAT_SELFTEST_DEF),$(FLAT_CONTROL_OUT)/flat_joins.tsv,$(FLAT_TRUST_SELFTEST)/$(FLAT_SELFTEST_CASE),\
	    FLAT_EXTRACT_ONLY=1 FLAT_REFERENCE=$(FLAT_COUPLING_OUT)/tile_reference_ss.tsv FLAT_STRAPS_REFERENCE=$(FLAT_SELFTEST_STRAPS))

# a flat session whose control failed must fail, whatever its groups give
flat-coupled-selftest: flat-trust-selftest
	$(call flat_trust_expect,flat-untrusted,flat-coupled-selftest-run,$(FLAT_OUT)/selftest/coupling/ss_func.rpt,\
	    ^FAIL flat coupling ss func: .*trust short: control .*pairs [0-9]+ below)

.PHONY: flat-coupled-selftest-run
flat-coupled-selftest-run:
	$(call flat_coupling_session,ss,func,$(FLAT_OUT)/flat.def,$(FLAT_OUT)/flat_joins.tsv,$(FLAT_OUT)/selftest/coupling,\
	    FLAT_TRUST=$(FLAT_TRUST_SELFTEST)/no_tile_wires/ss_func.rpt FLAT_REFERENCE=$(FLAT_COUPLING_OUT)/tile_reference_ss.tsv)
