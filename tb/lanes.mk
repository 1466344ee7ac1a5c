# three- and five-lane benches: the sign-off bench built against a copy of the top with LANES changed

LANES_RUNS = $(shell $(call TB_JSON,"\n".join(p.replace(" ", "~") + "~+lanes=$(1)" for p in bench["bench"]["plusargs"])))

# +lanes sets the rated pace of the rate checks, 6 cycles for three lanes and 4 for five, and gives
# port 0 the extra edge that its two lanes take with five. Every run goes in, the workload included.
LANES3_DIR := $(BUILD)/lanes3
LANES3_TOP := $(LANES3_DIR)/rtl/erg.sv
LANES3_SOURCES = $(patsubst rtl/erg.sv,$(LANES3_TOP),$(TB_SOURCES))

LANES5_DIR := $(BUILD)/lanes5
LANES5_TOP := $(LANES5_DIR)/rtl/erg.sv
LANES5_SOURCES = $(patsubst rtl/erg.sv,$(LANES5_TOP),$(TB_SOURCES))

.PHONY: tb-lanes3 tb-lanes5

$(LANES3_TOP): rtl/erg.sv
	mkdir -p $(dir $@)
	sed 's/^  parameter int LANES = 4$$/  parameter int LANES = 3/' rtl/erg.sv > $@
	test "$$(grep -c '^  parameter int LANES = 3$$' $@)" = 1

$(LANES5_TOP): rtl/erg.sv
	mkdir -p $(dir $@)
	sed 's/^  parameter int LANES = 4$$/  parameter int LANES = 5/' rtl/erg.sv > $@
	test "$$(grep -c '^  parameter int LANES = 5$$' $@)" = 1

tb-lanes3: $(LANES3_TOP)
	@start=$$(date +%s%N); \
	$(MAKE) --no-print-directory tb-sim TB_DIR=$(LANES3_DIR) TB_SOURCES="$(LANES3_SOURCES)" TB_RUNS="$(call LANES_RUNS,3)"; \
	status=$$?; \
	echo "tb-lanes3: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$status

# Neither count is offered, and both fail on the requirement's figures: three lanes take an event every
# 6.007 cycles against 6, and five, whose four ports carry an event in no less than 4.5 cycles, miss 4.
tb-lanes5: $(LANES5_TOP)
	@start=$$(date +%s%N); \
	$(MAKE) --no-print-directory tb-sim TB_DIR=$(LANES5_DIR) TB_SOURCES="$(LANES5_SOURCES)" TB_RUNS="$(call LANES_RUNS,5)"; \
	status=$$?; \
	echo "tb-lanes5: $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	exit $$status
