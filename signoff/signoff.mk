# sign-off runs, each in its own folder

SIGNOFF_CONFIG := signoff/erg.toml
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-function signoff-early signoff-full

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/flow/place/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff/early

# SIGNOFF_RECORD=--record renews runs/signoff.csv, which the record check holds later runs to
SIGNOFF_RECORD ?=

signoff-full:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(THREADS) --out $(BUILD)/signoff/full

# Every result from a clean checkout: the layout to GDS, the hand-off views, the whole sign-off
# run and the project's own scripts with their bad inputs. All of them run, and the target fails
# if any missed.
.PHONY: signoff
signoff:
	$(MAKE) layout views
	@status=0; \
	$(MAKE) --no-print-directory signoff-full || status=1; \
	$(MAKE) --no-print-directory own-checks DB=$(BUILD)/flow/final.odb STAGE=final || status=1; \
	python3 scripts/check_floorplan.py $(BUILD)/flow/final.odb || status=1; \
	$(MAKE) --no-print-directory reset-x-cut || status=1; \
	$(MAKE) --no-print-directory reset-x NETLIST=$(BUILD)/flow/final.v RESET_X_DIR=$(BUILD)/own/reset_x_final || status=1; \
	$(MAKE) --no-print-directory ir-estimate IR_ESTIMATE_DB=$(BUILD)/flow/final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory scan-shift-cut || status=1; \
	$(MAKE) --no-print-directory gds-cut || status=1; \
	exit $$status
