SIM_DESIGN := designs/age_top.json
SIM_OUT := build/sim
SIM_PERIOD_NS := 0.800
SIM_JOBS := 4

# the tile's own bench, as sign-off runs it beside the top's
SIM_TILE_DESIGN := designs/age_tile.json
SIM_TILE_CONFIG := signoff/age_tile.toml
SIM_TILE_BENCH := age_tile_tb
SIM_TILE_OUT := $(SIM_OUT)/tile

# kit cell view for the project's own runs, since sign-off brings its own.
# The SRAM model comes with the top's bench files.
SIM_MODELS := tb/cells/ICGx1_ASAP7_75t_L.v

SIM_SOURCES := $(SIM_DESIGN) $(SIM_TILE_DESIGN) $(SIM_TILE_CONFIG) scripts/bench_files.py \
  $(wildcard rtl/*.v rtl/*.vh tb/*.sv tb/*/*.v tb/*/*.sv)
SIM_TILE_ARGS := $(SIM_TILE_DESIGN) --extra $(SIM_TILE_CONFIG) --top $(SIM_TILE_BENCH)

.PHONY: test test-verilator test-poppy test-top-verilator test-top-poppy test-tile-verilator test-tile-poppy

test: test-verilator test-poppy

test-verilator: test-top-verilator test-tile-verilator

test-poppy: test-top-poppy test-tile-poppy

$(SIM_OUT)/files.f: $(SIM_SOURCES)
	@mkdir -p $(@D)
	python3 scripts/bench_files.py $(SIM_DESIGN) --models $(SIM_MODELS) > $@.new && mv $@.new $@

$(SIM_OUT)/runs.txt: $(SIM_SOURCES)
	@mkdir -p $(@D)
	python3 scripts/bench_files.py $(SIM_DESIGN) --runs > $@.new && mv $@.new $@

$(SIM_TILE_OUT)/files.f: $(SIM_SOURCES)
	@mkdir -p $(@D)
	python3 scripts/bench_files.py $(SIM_TILE_ARGS) --models $(SIM_MODELS) > $@.new && mv $@.new $@

$(SIM_TILE_OUT)/runs.txt: $(SIM_SOURCES)
	@mkdir -p $(@D)
	python3 scripts/bench_files.py $(SIM_TILE_ARGS) --runs > $@.new && mv $@.new $@

# $(call SIM_BUILD,TOP,FOLDER)
define SIM_BUILD
	verilator --binary --timing --timescale 1ns/1ps -j $(SIM_JOBS) --top-module $(1) \
	  -Wno-fatal -Wno-lint -Wno-style -Mdir $(2)/verilator -f $(2)/files.f > $(2)/verilator.build.log 2>&1 \
	  || { tail -20 $(2)/verilator.build.log; exit 1; }
endef

$(SIM_OUT)/verilator/Vage_tb: $(SIM_OUT)/files.f
	$(call SIM_BUILD,age_tb,$(SIM_OUT))

$(SIM_TILE_OUT)/verilator/V$(SIM_TILE_BENCH): $(SIM_TILE_OUT)/files.f
	$(call SIM_BUILD,$(SIM_TILE_BENCH),$(SIM_TILE_OUT))

# $(call SIM_LOOP,SIMULATOR,BENCH,FOLDER,COMMAND)
# a run passes on exit status 0 and BENCH PASS as the last line it prints
define SIM_LOOP
	@mkdir -p $(3)/$(1); pass=0; fail=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(3)/$(1)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(4) $$args +period_ns=$(SIM_PERIOD_NS) < /dev/null > $$log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    pass=$$((pass + 1)); printf 'pass  %-10s %-12s %-24s %6.2f s\n' $(1) $(2) "$$args" $$seconds; \
	  else \
	    fail=$$((fail + 1)); printf 'FAIL  %-10s %-12s %-24s %6.2f s  %s\n' $(1) $(2) "$$args" $$seconds "$$(grep -m 1 -E '^ERROR|Error' $$log)"; \
	  fi; \
	done < $(3)/runs.txt; \
	echo "$(1) $(2): $$pass passed, $$fail failed"; \
	[ $$pass -gt 0 ] && [ $$fail -eq 0 ]
endef

test-top-verilator: $(SIM_OUT)/verilator/Vage_tb $(SIM_OUT)/runs.txt
	$(call SIM_LOOP,verilator,age_tb,$(SIM_OUT),$(SIM_OUT)/verilator/Vage_tb)

test-top-poppy: $(SIM_OUT)/files.f $(SIM_OUT)/runs.txt
	$(call SIM_LOOP,poppy,age_tb,$(SIM_OUT),poppy sim -f $(SIM_OUT)/files.f --top age_tb --timescale 1ns/1ps --threads 1 --seed 1)

test-tile-verilator: $(SIM_TILE_OUT)/verilator/V$(SIM_TILE_BENCH) $(SIM_TILE_OUT)/runs.txt
	$(call SIM_LOOP,verilator,$(SIM_TILE_BENCH),$(SIM_TILE_OUT),$(SIM_TILE_OUT)/verilator/V$(SIM_TILE_BENCH))

test-tile-poppy: $(SIM_TILE_OUT)/files.f $(SIM_TILE_OUT)/runs.txt
	$(call SIM_LOOP,poppy,$(SIM_TILE_BENCH),$(SIM_TILE_OUT),poppy sim -f $(SIM_TILE_OUT)/files.f --top $(SIM_TILE_BENCH) --timescale 1ns/1ps --threads 1 --seed 1)
