MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a verifier that times out or prints no verdict fails like one that finds an error
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E 'states, .* rules fired' $@

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(MODEL_DIR)/ring_msg.log $(MODEL_DIR)/ring_stop.log
