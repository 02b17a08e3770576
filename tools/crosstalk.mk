LAYPNR ?= laypnr
CROSSTALK_THREADS ?= 4

# $(call crosstalk_run,LEVEL,NAME,CORNER)
# One laypnr session that times the routed level without and with coupling. It
# reads the databases that are present and asks make to rebuild none of them.
define crosstalk_run
.PHONY: crosstalk-$(2)-$(3)
crosstalk-$(2)-$(3):
	@mkdir -p build/$(1)/route/reports
	CROSSTALK_LEVEL=$(1) CROSSTALK_CORNER=$(3) CROSSTALK_REPORT=build/$(1)/route/reports/crosstalk_$(3).rpt \
	    LAYOUT_THREADS=$(CROSSTALK_THREADS) $(LAYPNR) -threads $(CROSSTALK_THREADS) -no_init -exit tools/crosstalk.tcl \
	    > build/$(1)/route/reports/crosstalk_$(3).log 2>&1 || { tail -n 20 build/$(1)/route/reports/crosstalk_$(3).log; exit 1; }
	@tail -n 1 build/$(1)/route/reports/crosstalk_$(3).rpt
endef
$(foreach corner,ss ff,$(eval $(call crosstalk_run,age_tile,tile,$(corner))))
$(foreach corner,ss ff,$(eval $(call crosstalk_run,age_top,top,$(corner))))

.PHONY: crosstalk crosstalk-tile crosstalk-top
crosstalk-tile: crosstalk-tile-ss crosstalk-tile-ff
crosstalk-top: crosstalk-top-ss crosstalk-top-ff
crosstalk: crosstalk-tile crosstalk-top
