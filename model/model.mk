# model targets

MODEL_DIR := $(BUILD)/model
MODEL_SRC := model/murphi
MODEL_THREADS ?= $(shell nproc)
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-tools
.PRECIOUS: $(MODEL_DIR)/%.c

model-tools:
	@command -v rumur >/dev/null || { echo "rumur not found: install it with 'apt-get install rumur' (Debian package rumur)"; exit 1; }

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m | model-tools
	@mkdir -p $(MODEL_DIR)
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# the split-bank run of the message model is a copy with its own sizes
$(MODEL_DIR)/messages_split.m: $(MODEL_SRC)/messages.m
	@mkdir -p $(MODEL_DIR)
	sed -e 's/SHARED_BANK: true;/SHARED_BANK: false;/' -e 's/TOP: 3;/TOP: 2;/' -e 's/FIFO_DEPTH: 2;/FIFO_DEPTH: 1;/' $< > $@

$(MODEL_DIR)/messages_split.c: $(MODEL_DIR)/messages_split.m | model-tools
	rumur --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

# a run that hits the limit is killed and fails
model: $(MODEL_DIR)/bank $(MODEL_DIR)/messages $(MODEL_DIR)/messages_split
	@set -e; for m in bank messages messages_split; do \
	  echo "== $$m"; \
	  timeout 300 $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1 || { tail -40 $(MODEL_DIR)/$$m.log; echo "FAIL $$m"; exit 1; }; \
	  grep -q "No error found" $(MODEL_DIR)/$$m.log || { echo "FAIL $$m"; exit 1; }; \
	  grep "states, " $(MODEL_DIR)/$$m.log; \
	done

# latency streams of the testbench, from the seeded search of the block model
STREAM_PROCESSES ?= 3

.PHONY: model-streams model-streams-check

model-streams:
	python3 model/gen_streams.py --processes $(STREAM_PROCESSES)

# the whole search again, compared with the committed file
model-streams-check:
	@mkdir -p $(MODEL_DIR)
	python3 model/gen_streams.py --processes $(STREAM_PROCESSES) --out $(MODEL_DIR)/latency_streams.hex
	cmp tests/cases/latency_streams.hex $(MODEL_DIR)/latency_streams.hex
