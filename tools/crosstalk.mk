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

# The tile's timing views, which the top, sign-off and the hand-off read, must
# be those of a session that never set the coupling estimate: each is written
# again from the routed DEF, which holds no timing model, and compared.
VIEWS_COMPARE_OUT := build/age_tile/route/views_compare

.PHONY: views-compare views-compare-selftest
views-compare: $(TILE_ROUTE_VIEWS)
	@status=0; for corner in ss ff tt; do \
	    VIEWS_LEVEL=age_tile VIEWS_CORNER=$$corner VIEWS_OUT=$(VIEWS_COMPARE_OUT) \
	        $(LAYPNR) -threads $(CROSSTALK_THREADS) -no_init -exit tools/views_compare.tcl \
	        > $(VIEWS_COMPARE_OUT)_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL) views|^Error' $(VIEWS_COMPARE_OUT)_$$corner.log || { tail -n 5 $(VIEWS_COMPARE_OUT)_$$corner.log; status=1; }; \
	done; exit $$status

# a view written with the estimate on must fail the comparison
views-compare-selftest: $(TILE_ROUTE_VIEWS)
	@VIEWS_LEVEL=age_tile VIEWS_CORNER=ss VIEWS_OUT=$(VIEWS_COMPARE_OUT)_selftest VIEWS_AIM=1 \
	    $(LAYPNR) -threads $(CROSSTALK_THREADS) -no_init -exit tools/views_compare.tcl \
	    > $(VIEWS_COMPARE_OUT)_selftest.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "views-compare-selftest: a view with the estimate on passed"; exit 1; fi; \
	if ! grep -q '^FAIL views compare' $(VIEWS_COMPARE_OUT)_selftest.log; then \
	    echo "views-compare-selftest: the comparison failed, but not on the view"; tail -n 10 $(VIEWS_COMPARE_OUT)_selftest.log; exit 1; fi; \
	echo "views-compare-selftest: failed as expected: $$(grep -m 1 '^FAIL views compare' $(VIEWS_COMPARE_OUT)_selftest.log)"

# $(call coupling_groups_run,LEVEL,NAME,CORNER)
# The coupling change of the paths of each flat timing group at one level.
define coupling_groups_run
.PHONY: coupling-groups-$(2)-$(3)
coupling-groups-$(2)-$(3):
	@mkdir -p build/$(1)/route/reports
	COUPLING_LEVEL=$(1) COUPLING_CORNER=$(3) COUPLING_REPORT=build/$(1)/route/reports/coupling_groups_$(3).rpt \
	    LAYOUT_THREADS=$(CROSSTALK_THREADS) $(LAYPNR) -threads $(CROSSTALK_THREADS) -no_init -exit tools/coupling_groups.tcl \
	    > build/$(1)/route/reports/coupling_groups_$(3).log 2>&1 || { tail -n 20 build/$(1)/route/reports/coupling_groups_$(3).log; exit 1; }
endef
$(foreach corner,ss ff,$(eval $(call coupling_groups_run,age_tile,tile,$(corner))))
$(foreach corner,ss ff,$(eval $(call coupling_groups_run,age_top,top,$(corner))))

# The layout tool keeps too few of the couplings when both levels' extractions
# are read into one flat session, so each group's flat slack without coupling
# (the own flat timing check, run first) stands beside the changes at each level.
.PHONY: coupling-groups flat-coupling
coupling-groups: coupling-groups-tile-ss coupling-groups-tile-ff coupling-groups-top-ss coupling-groups-top-ff

flat-coupling: coupling-groups
	python3 scripts/flat_coupling.py --flat-ss $(OWN_OUT)/flat_timing_ss.rpt --flat-ff $(OWN_OUT)/flat_timing_ff.rpt \
	    --tile-ss build/age_tile/route/reports/coupling_groups_ss.rpt --tile-ff build/age_tile/route/reports/coupling_groups_ff.rpt \
	    --top-ss build/age_top/route/reports/coupling_groups_ss.rpt --top-ff build/age_top/route/reports/coupling_groups_ff.rpt \
	    --report $(OWN_OUT)/flat_coupling.rpt

# the crosstalk check with the compute clock at 893 ps, in folders of its own
CROSSTALK_893_OUT := build/timing_893/crosstalk

.PHONY: crosstalk-893
crosstalk-893:
	@mkdir -p $(CROSSTALK_893_OUT)
	@status=0; for level in age_tile age_top; do for corner in ss ff; do \
	    SDC=constraints/$$level/func_893.sdc CROSSTALK_LEVEL=$$level CROSSTALK_CORNER=$$corner \
	        CROSSTALK_REPORT=$(CROSSTALK_893_OUT)/$${level}_$$corner.rpt LAYOUT_THREADS=$(CROSSTALK_THREADS) \
	        $(LAYPNR) -threads $(CROSSTALK_THREADS) -no_init -exit tools/crosstalk.tcl \
	        > $(CROSSTALK_893_OUT)/$${level}_$$corner.log 2>&1 || status=1; \
	    if [ -s $(CROSSTALK_893_OUT)/$${level}_$$corner.rpt ]; then tail -n 1 $(CROSSTALK_893_OUT)/$${level}_$$corner.rpt; \
	    else tail -n 20 $(CROSSTALK_893_OUT)/$${level}_$$corner.log; status=1; fi; \
	done; done; exit $$status
