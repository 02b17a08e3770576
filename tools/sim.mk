SIM_DESIGN := designs/age_top.json
SIM_OUT := build/sim
SIM_PERIOD_NS := 0.893
SIM_JOBS := 4

# kit views for the project's own runs, since sign-off brings its own
SIM_MODELS := tb/cells/ICGx1_ASAP7_75t_L.v tb/macros/fakeram_256x64.sv

SIM_SOURCES := $(SIM_DESIGN) $(wildcard rtl/*.v rtl/*.vh tb/*.sv tb/*/*.v tb/*/*.sv)

.PHONY: test test-verilator test-poppy

test: test-verilator test-poppy

$(SIM_OUT)/files.f: $(SIM_SOURCES)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["+incdir+" + i for i in d["inc"]] + d["files"] + sys.argv[2:] + d["bench"]["files"]))' $(SIM_DESIGN) $(SIM_MODELS) > $@

$(SIM_OUT)/runs.txt: $(SIM_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $< > $@

$(SIM_OUT)/verilator/Vage_tb: $(SIM_OUT)/files.f
	verilator --binary --timing --timescale 1ns/1ps -j $(SIM_JOBS) --top-module age_tb \
	  -Wno-fatal -Wno-lint -Wno-style -Mdir $(SIM_OUT)/verilator -f $< > $(SIM_OUT)/verilator.build.log 2>&1 \
	  || { tail -20 $(SIM_OUT)/verilator.build.log; exit 1; }

# a run passes on exit status 0 and BENCH PASS as the last line it prints
define SIM_LOOP
	@mkdir -p $(SIM_OUT)/$(1); pass=0; fail=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_OUT)/$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(2) $$args +period_ns=$(SIM_PERIOD_NS) < /dev/null > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    pass=$$((pass + 1)); printf 'pass  %-10s %-24s %6.2f s\n' $(1) "$$args" $$seconds; \
	  else \
	    fail=$$((fail + 1)); printf 'FAIL  %-10s %-24s %6.2f s  %s\n' $(1) "$$args" $$seconds "$$(grep -m 1 -E '^ERROR|Error' $$log)"; \
	  fi; \
	done < $(SIM_OUT)/runs.txt; \
	echo "$(1): $$pass passed, $$fail failed"; \
	[ $$pass -gt 0 ] && [ $$fail -eq 0 ]
endef

test-verilator: $(SIM_OUT)/verilator/Vage_tb $(SIM_OUT)/runs.txt
	$(call SIM_LOOP,verilator,$(SIM_OUT)/verilator/Vage_tb)

test-poppy: $(SIM_OUT)/files.f $(SIM_OUT)/runs.txt
	$(call SIM_LOOP,poppy,poppy sim -f $(SIM_OUT)/files.f --top age_tb --timescale 1ns/1ps --threads 1 --seed 1)
