LAYPNR ?= laypnr
CROSSTALK_THREADS ?= 4

# $(call crosstalk_run,LEVEL,NAME,CORNER)
# One laypnr session that times the routed level without and with coupling, in
# both modes, and fails where a slack with coupling is negative. It reads the
# databases that are present and asks make to rebuild none of them.
define crosstalk_run
.PHONY: crosstalk-$(2)-$(3)
crosstalk-$(2)-$(3):
	@mkdir -p build/$(1)/route/reports
	@rm -f build/$(1)/route/reports/crosstalk_$(3).rpt
	CROSSTALK_LEVEL=$(1) CROSSTALK_CORNER=$(3) CROSSTALK_REPORT=build/$(1)/route/reports/crosstalk_$(3).rpt \
	    LAYOUT_THREADS=$(CROSSTALK_THREADS) $(LAYPNR) -threads $(CROSSTALK_THREADS) -no_init -exit tools/crosstalk.tcl \
	    > build/$(1)/route/reports/crosstalk_$(3).log 2>&1; status=$$$$?; \
	    if [ -s build/$(1)/route/reports/crosstalk_$(3).rpt ]; then tail -n 1 build/$(1)/route/reports/crosstalk_$(3).rpt; \
	    else tail -n 20 build/$(1)/route/reports/crosstalk_$(3).log; status=1; fi; exit $$$$status
endef
$(foreach corner,ss ff,$(eval $(call crosstalk_run,age_tile,tile,$(corner))))
$(foreach corner,ss ff,$(eval $(call crosstalk_run,age_top,top,$(corner))))

# every level and corner is timed, and the check fails if any of them does
CROSSTALK_RUNS := tile-ss tile-ff top-ss top-ff

.PHONY: crosstalk
crosstalk:
	@status=0; for run in $(CROSSTALK_RUNS); do \
	    $(MAKE) --no-print-directory crosstalk-$$run || status=1; \
	done; exit $$status

# $(call coupling_table_run,LEVEL,NAME,CORNER)
# The ends that miss with coupling by class, setup at SS and hold at FF, with
# the worst path of each class stage by stage, its nets' couplings and
# aggressors, and the clock arrival at every register without and with
# coupling. It reads the routed database and DEF that are present.
define coupling_table_run
.PHONY: coupling-table-$(2)-$(3)
coupling-table-$(2)-$(3):
	@mkdir -p build/$(1)/route/reports
	COUPLING_LEVEL=$(1) COUPLING_CORNER=$(3) COUPLING_REPORT=build/$(1)/route/reports/coupling_table_$(3).rpt \
	    LAYOUT_THREADS=$(CROSSTALK_THREADS) $(LAYPNR) -threads $(CROSSTALK_THREADS) -no_init -exit tools/coupling_table.tcl \
	    > build/$(1)/route/reports/coupling_table_$(3).log 2>&1 || { tail -n 20 build/$(1)/route/reports/coupling_table_$(3).log; exit 1; }
	@tail -n 1 build/$(1)/route/reports/coupling_table_$(3).rpt
endef
$(foreach corner,ss ff,$(eval $(call coupling_table_run,age_tile,tile,$(corner))))
$(foreach corner,ss ff,$(eval $(call coupling_table_run,age_top,top,$(corner))))

.PHONY: coupling-table
coupling-table: coupling-table-tile-ss coupling-table-tile-ff coupling-table-top-ss coupling-table-top-ff
