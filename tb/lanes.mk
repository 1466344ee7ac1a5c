# five-lane bench: the sign-off bench built against a copy of the top with LANES set to 5

LANES5_DIR := $(BUILD)/lanes5
LANES5_TOP := $(LANES5_DIR)/rtl/erg.sv
LANES5_SOURCES = $(patsubst rtl/erg.sv,$(LANES5_TOP),$(TB_SOURCES))

# The workload run measures four-lane rates and latency, so it is left out. +lanes=5 lifts the
# four-lane rate limit of the framing run and gives port 0 the extra edge that its two lanes take.
LANES5_RUNS := $(shell $(call TB_JSON,"\n".join(p.replace(" ", "~") + "~+lanes=5" for p in bench["bench"]["plusargs"] if p != "+test=workload")))

.PHONY: tb-lanes5

$(LANES5_TOP): rtl/erg.sv
	mkdir -p $(dir $@)
	sed 's/^  parameter int LANES = 4$$/  parameter int LANES = 5/' rtl/erg.sv > $@
	test "$$(grep -c '^  parameter int LANES = 5$$' $@)" = 1

tb-lanes5: $(LANES5_TOP)
	@start=$$(date +%s%N); \
	$(MAKE) --no-print-directory tb-sim TB_DIR=$(LANES5_DIR) TB_SOURCES="$(LANES5_SOURCES)" TB_RUNS="$(LANES5_RUNS)"; \
	status=$$?; \
	echo "tb-lanes5: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$status
