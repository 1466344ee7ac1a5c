# message trace of one latency stream in the RTL, beside the model's

TRACE_DIR := $(BUILD)/trace
TRACE_RELEASE := c356054
STREAM ?= 0
TRACE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TRACE_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv
TRACE_RELEASE_RTL := $(addprefix $(TRACE_DIR)/release/,$(TRACE_RTL))

.PHONY: rtl-trace rtl-trace-release

$(TRACE_DIR)/current/obj/trace_tb: $(TRACE_RTL) $(TRACE_MODELS) tb/trace_tb.sv
	mkdir -p $(TRACE_DIR)/current/obj
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module trace_tb \
	  --Mdir $(TRACE_DIR)/current/obj -o trace_tb $(TRACE_MODELS) $(TRACE_RTL) tb/trace_tb.sv \
	  > $(TRACE_DIR)/current/obj/build.log 2>&1 || { tail -n 40 $(TRACE_DIR)/current/obj/build.log; exit 1; }

# release 1.0's RTL, taken from its commit; its egress reads start masks, hence the define
$(TRACE_RELEASE_RTL) &:
	mkdir -p $(TRACE_DIR)/release
	git archive $(TRACE_RELEASE) rtl | tar -x -C $(TRACE_DIR)/release

$(TRACE_DIR)/release/obj/trace_tb: $(TRACE_RELEASE_RTL) $(TRACE_MODELS) tb/trace_tb.sv
	mkdir -p $(TRACE_DIR)/release/obj
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module trace_tb +define+TRACE_START_MASKS \
	  --Mdir $(TRACE_DIR)/release/obj -o trace_tb $(TRACE_MODELS) $(TRACE_RELEASE_RTL) tb/trace_tb.sv \
	  > $(TRACE_DIR)/release/obj/build.log 2>&1 || { tail -n 40 $(TRACE_DIR)/release/obj/build.log; exit 1; }

# each prints the RTL trace and then the model's differences from it, message by message
rtl-trace: $(TRACE_DIR)/current/obj/trace_tb
	$< +stream=$(STREAM) > $(TRACE_DIR)/current_stream$(STREAM).txt
	grep -v '^- ' $(TRACE_DIR)/current_stream$(STREAM).txt
	grep -q '^TRACE DONE' $(TRACE_DIR)/current_stream$(STREAM).txt
	python3 model/trace.py --stream $(STREAM) --rule wait --compare $(TRACE_DIR)/current_stream$(STREAM).txt

rtl-trace-release: $(TRACE_DIR)/release/obj/trace_tb
	$< +stream=$(STREAM) > $(TRACE_DIR)/release_stream$(STREAM).txt
	grep -v '^- ' $(TRACE_DIR)/release_stream$(STREAM).txt
	grep -q '^TRACE DONE' $(TRACE_DIR)/release_stream$(STREAM).txt
	python3 model/trace.py --stream $(STREAM) --rule transfer --compare $(TRACE_DIR)/release_stream$(STREAM).txt
