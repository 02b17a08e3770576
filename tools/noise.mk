LAYPNR ?= laypnr
NOISE_THREADS ?= 4
NOISE_OUT := build/noise

# $(call noise_nets_run,LEVEL,NAME,CORNER)
# One laypnr session that extracts the routed level with couplings by pairs
# and writes its quiet nets, their couplings part by part, their resistor
# networks and the slews of their neighbours. It reads the databases that are
# present and asks make to rebuild none of them.
define noise_nets_run
.PHONY: noise-nets-$(2)-$(3)
noise-nets-$(2)-$(3):
	@mkdir -p $(NOISE_OUT)
	@NOISE_LEVEL=$(1) NOISE_CORNER=$(3) NOISE_DIR=$(NOISE_OUT)/$(1)_$(3) LAYOUT_THREADS=$(NOISE_THREADS) \
	    $(LAYPNR) -threads $(NOISE_THREADS) -no_init -exit tools/noise_nets.tcl > $(NOISE_OUT)/$(1)_$(3).log 2>&1 \
	    && [ -s $(NOISE_OUT)/$(1)_$(3)/session.tsv ] \
	    || { tail -n 20 $(NOISE_OUT)/$(1)_$(3).log; echo "FAIL noise $(1) $(3): the layout session failed"; exit 1; }
endef
$(foreach corner,ss ff,$(eval $(call noise_nets_run,age_tile,tile,$(corner))))
$(foreach corner,ss ff,$(eval $(call noise_nets_run,age_top,top,$(corner))))

# the tile's port nets are held by the top's drivers, so the tile's screen
# reads the top's session of the same corner
define noise_screen_run
.PHONY: noise-$(2)-$(3)
noise-$(2)-$(3): noise-nets-$(2)-$(3) $(if $(filter tile,$(2)),noise-nets-top-$(3))
	@rm -f $(NOISE_OUT)/$(1)_$(3).rpt
	@python3 scripts/noise_screen.py --level $(1) --corner $(3) --nets $(NOISE_OUT)/$(1)_$(3) \
	    $(if $(filter tile,$(2)),--top $(NOISE_OUT)/age_top_$(3)) \
	    --report $(NOISE_OUT)/$(1)_$(3).rpt --table $(NOISE_OUT)/$(1)_$(3).tsv
endef
$(foreach corner,ss ff,$(eval $(call noise_screen_run,age_tile,tile,$(corner))))
$(foreach corner,ss ff,$(eval $(call noise_screen_run,age_top,top,$(corner))))

# every level and corner is screened, and the check fails if any of them does
NOISE_RUNS := top-ss top-ff tile-ss tile-ff

.PHONY: noise
noise:
	@failed=""; for run in $(NOISE_RUNS); do \
	    $(MAKE) --no-print-directory noise-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL noise: $$(echo $$failed | wc -w) of $(words $(NOISE_RUNS)) screens fail ($$(echo $$failed))"; exit 1; fi; \
	echo "PASS noise: all $(words $(NOISE_RUNS)) screens pass"

# Two bad copies of the tile's nets at SS must fail: one scan enable net with
# 20 fF more to its fastest neighbour must be listed as a miss, and a victim
# list without the clock gate enables must fail on the empty group.
NOISE_SELFTEST := $(NOISE_OUT)/selftest

.PHONY: noise-selftest
noise-selftest: noise-nets-tile-ss noise-nets-top-ss
	@mkdir -p $(NOISE_SELFTEST)
	@python3 scripts/noise_screen.py --level age_tile --corner ss --make-bad coupling \
	    --nets $(NOISE_OUT)/age_tile_ss --out $(NOISE_SELFTEST)/coupling
	@python3 scripts/noise_screen.py --level age_tile --corner ss --nets $(NOISE_SELFTEST)/coupling \
	    --top $(NOISE_OUT)/age_top_ss --report $(NOISE_SELFTEST)/coupling.rpt; status=$$?; \
	victim=$$(cut -f1 $(NOISE_SELFTEST)/coupling/raised.txt); \
	if [ $$status -eq 0 ]; then echo "FAIL noise-selftest: a net with 20 fF more coupling passed"; exit 1; fi; \
	if ! grep -q "^miss $$victim " $(NOISE_SELFTEST)/coupling.rpt; then \
	    echo "FAIL noise-selftest: the screen failed, but $$victim is not listed as a miss"; exit 1; fi; \
	echo "PASS noise-selftest: failed as expected: $$(grep -m 1 "^miss $$victim " $(NOISE_SELFTEST)/coupling.rpt)"
	@python3 scripts/noise_screen.py --level age_tile --corner ss --make-bad group \
	    --nets $(NOISE_OUT)/age_tile_ss --out $(NOISE_SELFTEST)/group
	@python3 scripts/noise_screen.py --level age_tile --corner ss --nets $(NOISE_SELFTEST)/group \
	    --top $(NOISE_OUT)/age_top_ss --report $(NOISE_SELFTEST)/group.rpt; status=$$?; \
	if [ $$status -eq 0 ]; then echo "FAIL noise-selftest: a victim list without clock gate enables passed"; exit 1; fi; \
	if ! grep -q '^FAIL noise age_tile ss: .*group gate_enable is empty' $(NOISE_SELFTEST)/group.rpt; then \
	    echo "FAIL noise-selftest: the screen failed, but not on the empty group"; exit 1; fi; \
	echo "PASS noise-selftest: failed as expected: $$(tail -n 1 $(NOISE_SELFTEST)/group.rpt)"
