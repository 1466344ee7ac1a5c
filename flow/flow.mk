# flow targets

FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamps
OPENROAD := openroad -no_init -threads $(THREADS) -exit
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CLOCK_PERIOD_PS := $(shell python3 -c "import json; print(round(1000 * json.load(open('design.json'))['clocks'][0]['target_ns']))")
KIT_SCRIPTS := flow/platform.tcl flow/settings.tcl flow/supplies.tcl flow/regions.tcl

export FLOW_OUT := $(FLOW)

.PHONY: synth floorplan place cts groute ci-flow floorplan-check ir-estimate flow-clean FORCE

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan/pdn.odb
place: $(FLOW)/place/placed.odb
	python3 scripts/check_floorplan.py $(FLOW)/place/placed.odb
cts: $(FLOW)/cts/cts.odb
	@cat $(FLOW)/reports/cts_timing.txt
groute: $(FLOW)/route/groute.odb
	@cat $(FLOW)/reports/groute_timing.txt

# A stage reruns when the content of its inputs changes: each stamp is rewritten only when the
# checksums of its inputs differ from the ones it holds.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(1)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: design.json $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp,period $(CLOCK_PERIOD_PS))
$(FLOW)/synth.v: $(STAMPS)/synth.sum
	RTL_FILES="$(RTL_FILES)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) yosys -c flow/synth.tcl > $(FLOW)/synth.log 2>&1 || { tail -20 $(FLOW)/synth.log; exit 1; }
	@cat $(FLOW)/reports/synth_cells.txt

# floorplan, macros, pins, taps and power grid
define openroad_stage
$(STAMPS)/$(1).sum: $(2) flow/$(1).tcl $(KIT_SCRIPTS) $(3) FORCE
	$$(call stamp,)
$(4): $(STAMPS)/$(1).sum
	@mkdir -p $$(@D)
	$(OPENROAD) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || { tail -20 $(FLOW)/$(1).log; exit 1; }
endef

$(eval $(call openroad_stage,floorplan,$(FLOW)/synth.v,,$(FLOW)/floorplan/floorplan.odb))
$(eval $(call openroad_stage,macros,$(FLOW)/floorplan/floorplan.odb,,$(FLOW)/floorplan/macros.odb))
$(eval $(call openroad_stage,pins,$(FLOW)/floorplan/macros.odb,,$(FLOW)/floorplan/pins.odb))
$(eval $(call openroad_stage,pdn,$(FLOW)/floorplan/pins.odb,,$(FLOW)/floorplan/pdn.odb))
$(eval $(call openroad_stage,place,$(FLOW)/floorplan/pdn.odb,constraints/erg_func.sdc constraints/erg_common.sdc,$(FLOW)/place/global.odb))
$(eval $(call openroad_stage,spares,$(FLOW)/place/global.odb,,$(FLOW)/place/spares.odb))
$(eval $(call openroad_stage,scan,$(FLOW)/place/spares.odb,,$(FLOW)/place/scan.odb))
$(eval $(call openroad_stage,gates,$(FLOW)/place/scan.odb,,$(FLOW)/place/gates.odb))
$(eval $(call openroad_stage,detail,$(FLOW)/place/gates.odb,constraints/erg_func.sdc constraints/erg_common.sdc,$(FLOW)/place/placed.odb))

# clock tree with setup and hold repair, then global route
$(eval $(call openroad_stage,cts,$(FLOW)/place/placed.odb,constraints/erg_func.sdc constraints/erg_common.sdc,$(FLOW)/cts/cts.odb))
$(eval $(call openroad_stage,route,$(FLOW)/cts/cts.odb,constraints/erg_func.sdc constraints/erg_common.sdc,$(FLOW)/route/groute.odb))

# CI: synthesis through global placement, failing on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply
ci-flow: $(FLOW)/place/global.odb
	for mode in func shift; do \
	  CHECK_DB=$< CHECK_MODE=$$mode $(OPENROAD) flow/checks.tcl > $(FLOW)/checks_$$mode.log 2>&1; \
	done
	CHECK_DB=$(FLOW)/floorplan/pdn.odb CHECK_MODE=grid $(OPENROAD) flow/checks.tcl > $(FLOW)/checks_grid.log 2>&1; \
	python3 flow/read_checks.py $(FLOW)/checks_func.log $(FLOW)/checks_shift.log $(FLOW)/checks_grid.log
	# bad input: shift constraints that hold the scan_en port, which leaves the gated registers unclocked
	CHECK_DB=$< CHECK_MODE=shift CHECK_SDC=tests/cases/shift_case_on_port/erg_shift.sdc $(OPENROAD) flow/checks.tcl \
	  > $(FLOW)/checks_shift_case.log 2>&1
	! python3 flow/read_checks.py $(FLOW)/checks_func.log $(FLOW)/checks_shift_case.log $(FLOW)/checks_grid.log \
	  > $(FLOW)/checks_shift_case.txt
	grep -q "shift: unconstrained endpoint" $(FLOW)/checks_shift_case.txt

floorplan-check: $(FLOW)/place/global.odb
	python3 scripts/check_floorplan.py --global-placement $<

# static drop of the grid on the placed design, default activity, typical corner
IR_ESTIMATE_DB ?= $(FLOW)/place/placed.odb
ir-estimate: $(IR_ESTIMATE_DB)
	IR_DB=$< $(OPENROAD) flow/ir.tcl > $(FLOW)/ir.log 2>&1 || { tail -20 $(FLOW)/ir.log; exit 1; }
	grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(FLOW)/ir.log

flow-clean:
	rm -rf $(FLOW)

FORCE:
