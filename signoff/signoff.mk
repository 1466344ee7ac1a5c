# sign-off runs, each in its own folder

SIGNOFF_CONFIG := signoff/erg.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

SIGNOFF_B0_CONFIG := signoff/erg_b0.toml
SIGNOFF_A0_FILES := -D synth=$(BUILD)/flow/synth.v -D odb=$(BUILD)/flow/final.odb -D gds=$(BUILD)/flow/final.gds
SIGNOFF_B0_FILES := -D design=$(BUILD)/b0/design.json -D synth=$(BUILD)/b0/synth.v -D odb=$(BUILD)/b0/final.odb \
  -D gds=$(BUILD)/b0/final.gds -D start=$(BUILD)/flow/final.odb

.PHONY: signoff-function signoff-b0-function signoff-early signoff-full

signoff-function:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_A0_FILES) --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function

# the B RTL and bench: the same checks, the flag proof with its bad inputs, and the B vectors
signoff-b0-function: b0-design
	$(MAKE) --no-print-directory b0-vectors-check
	$(MAKE) --no-print-directory b0-formal
	$(MAKE) --no-print-directory b0-formal-cut
	signoff run $(SIGNOFF_B0_CONFIG) $(SIGNOFF_B0_FILES) --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/b0_function

signoff-early: $(BUILD)/flow/place/global.odb
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_A0_FILES) --early $< -j $(THREADS) --out $(BUILD)/signoff/early

# SIGNOFF_RECORD=--record renews runs/signoff.csv, which the record check holds later runs to
SIGNOFF_RECORD ?=

signoff-full:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_A0_FILES) $(SIGNOFF_RECORD) -j $(THREADS) --out $(BUILD)/signoff/full

signoff-b0-full: b0-design b0-synth
	signoff run $(SIGNOFF_B0_CONFIG) $(SIGNOFF_B0_FILES) $(SIGNOFF_RECORD) -j $(THREADS) --out $(BUILD)/signoff/b0

# Every result from a clean checkout: A0's layout to GDS, then B0 from A0's final database, the
# hand-off views of both, both whole sign-off runs and the project's own scripts with their bad
# inputs. All of them run, and the target fails if any missed. The two sign-off runs and the own
# scripts read only finished files, so they run side by side, each sign-off run with its own log.
SIGNOFF_THREADS ?= 6

.PHONY: signoff signoff-b0-full
signoff:
	$(MAKE) layout
	$(MAKE) b0-route b0-gds b0-synth b0-design
	$(MAKE) views
	@status=0; \
	mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory signoff-full THREADS=$(SIGNOFF_THREADS) > $(BUILD)/signoff/full.log 2>&1 & a0=$$!; \
	$(MAKE) --no-print-directory signoff-b0-full THREADS=$(SIGNOFF_THREADS) > $(BUILD)/signoff/b0.log 2>&1 & b0=$$!; \
	$(MAKE) --no-print-directory own-checks DB=$(BUILD)/flow/final.odb STAGE=final || status=1; \
	$(MAKE) --no-print-directory targets-check DB=$(BUILD)/b0/final.odb STAGE=final OWN=$(BUILD)/own/b0 \
	  TARGETS_ARGS="--used-spares $(BUILD)/b0/reports/b0_eco.txt" || status=1; \
	python3 scripts/check_floorplan.py $(BUILD)/flow/final.odb || status=1; \
	$(MAKE) --no-print-directory reset-x-cut || status=1; \
	$(MAKE) --no-print-directory reset-x NETLIST=$(BUILD)/flow/final.v RESET_X_DIR=$(BUILD)/own/reset_x_final || status=1; \
	$(MAKE) --no-print-directory reset-x NETLIST=$(BUILD)/b0/final.v RESET_X_DIR=$(BUILD)/own/reset_x_b0 || status=1; \
	$(MAKE) --no-print-directory ir-estimate IR_ESTIMATE_DB=$(BUILD)/flow/final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD)/b0/final.v SCAN_SHIFT_DIR=$(BUILD)/own/scan_shift_b0 || status=1; \
	$(MAKE) --no-print-directory scan-shift-cut || status=1; \
	$(MAKE) --no-print-directory gds-cut || status=1; \
	$(MAKE) --no-print-directory b0-xor || status=1; \
	$(MAKE) --no-print-directory xor-cases || status=1; \
	$(MAKE) --no-print-directory size-breakdown placement-picture || status=1; \
	$(MAKE) --no-print-directory size-breakdown DB=$(BUILD)/b0/final.odb SIZE=$(BUILD)/size/b0 \
	  SIZE_BASE=$(BUILD)/flow/route/routed.odb || status=1; \
	$(MAKE) --no-print-directory size-breakdown-cut || status=1; \
	wait $$a0 || status=1; \
	cat $(BUILD)/signoff/full.log; \
	wait $$b0 || status=1; \
	cat $(BUILD)/signoff/b0.log; \
	exit $$status

# the release bars on the build of make signoff, both revisions side by side
.PHONY: signoff-release
signoff-release:
	@status=0; \
	mkdir -p $(BUILD)/signoff; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_A0_FILES) --release -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/release_a0 \
	  > $(BUILD)/signoff/release_a0.log 2>&1 & a0=$$!; \
	signoff run $(SIGNOFF_B0_CONFIG) $(SIGNOFF_B0_FILES) --release -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/release_b0 \
	  > $(BUILD)/signoff/release_b0.log 2>&1 & b0=$$!; \
	wait $$a0 || status=1; \
	cat $(BUILD)/signoff/release_a0.log; \
	wait $$b0 || status=1; \
	cat $(BUILD)/signoff/release_b0.log; \
	exit $$status

