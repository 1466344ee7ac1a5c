# detailed route, ECO, final database, GDS and hand-off views

FLOW_SDC := constraints/erg_func.sdc constraints/erg_common.sdc
KIT := $(FLOW_HOME)/platforms/asap7
VIEW_CORNERS := SS FF

.PHONY: droute eco final gds layout views gds-cut

droute: $(FLOW)/route/routed.odb
	@cat $(FLOW)/reports/droute_timing.txt
eco: $(FLOW)/route/eco.odb
	@cat $(FLOW)/reports/eco_timing.txt
final: $(FLOW)/final.odb
	@cat $(FLOW)/reports/final_timing.txt
gds: $(FLOW)/final.gds
layout: $(FLOW)/final.odb $(FLOW)/final.gds

$(eval $(call openroad_stage,droute,$(FLOW)/route/groute.odb,$(FLOW_SDC),$(FLOW)/route/routed.odb))
$(FLOW)/route/routed.spef: $(FLOW)/route/routed.odb
	@test -f $@

# setup, hold and electrical repair on the routed database, with an incremental route
# The route runs in sessions of its own, up to eight, each past the pins without access (DRT-1231)
# that the ones before it stopped on (flow/eco.tcl, flow/eco_route.tcl). Should a pass still stop,
# every pin that its log names is listed, and the pass runs again with those pins' nets routed
# again from the repair on, for at most three more rounds. Where the first pass's route leaves a
# setup or hold miss at either corner, a second pass repairs its routed database (ECO_PASS=2).
$(STAMPS)/eco.sum: $(FLOW)/route/routed.odb $(FLOW)/route/routed.spef flow/eco.tcl flow/eco_route.tcl flow/eco_repair.tcl $(KIT_SCRIPTS) $(FLOW_SDC) FORCE
	$(call stamp,)
$(FLOW)/route/eco.odb: $(STAMPS)/eco.sum
	@for pass in 1 2; do \
	  if [ $$pass = 2 ] && ! awk '/^after .* wns/ { if ($$5 < 0) miss = 1 } END { exit !miss }' $(FLOW)/reports/eco_timing.txt; then \
	    exit 0; \
	  fi; \
	  rm -f $(FLOW)/route/eco_pins.txt; \
	  log=$(FLOW)/eco$$( [ $$pass = 2 ] && echo _pass2 ).log; \
	  for round in 1 2 3 4; do \
	    if ECO_PASS=$$pass $(OPENROAD) flow/eco.tcl > $$log 2>&1; then break; fi; \
	    cp $$log $(FLOW)/eco_pass$${pass}_round$$round.log; \
	    pins=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	    if [ -z "$$pins" ] || [ $$round = 4 ]; then tail -20 $$log; exit 1; fi; \
	    echo "eco pass $$pass round $$round: without access: $$pins"; \
	    printf '%s\n' "$$pins" >> $(FLOW)/route/eco_pins.txt; \
	  done; \
	done

# fill, netlists and extraction
$(eval $(call openroad_stage,final,$(FLOW)/route/eco.odb,$(FLOW_SDC) flow/vt_swap.tcl,$(FLOW)/final.odb))
$(FLOW)/final.def $(FLOW)/final.v $(FLOW)/final_pg.v $(FLOW)/final.spef: $(FLOW)/final.odb
	@test -f $@

# GDS from the final DEF and the cells' layouts
# The kit ships no layout for the SRAMs, so they stay empty cells that the decks read as black boxes.
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x32 fakeram_256x128 fakeram_256x64,$(KIT)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_STREAM = $(PYTHON_EXE) flow/gds.py --def $(FLOW)/final.def --top erg --lyt $(KIT)/KLayout/asap7.lyt \
  --lef $(GDS_LEFS) --black-box 'fakeram.*'

$(STAMPS)/gds.sum: $(FLOW)/final.def flow/gds.py FORCE
	$(call stamp,)
$(FLOW)/final.gds: $(STAMPS)/gds.sum
	$(GDS_STREAM) --gds $(GDS_CELLS) --out $@ > $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; exit 1; }
	@tail -1 $(FLOW)/gds.log

# bad input: without the SLVT layouts the stream must stop on a cell with no layout
gds-cut: $(FLOW)/final.def
	mkdir -p $(FLOW)/gds_cut
	! $(GDS_STREAM) --gds $(filter-out %_SL_220121a.gds,$(GDS_CELLS)) --out $(FLOW)/gds_cut/final.gds > $(FLOW)/gds_cut/gds.log 2>&1
	grep -q "ERROR: cell .*_ASAP7_75t_SL has no layout" $(FLOW)/gds_cut/gds.log
	test ! -f $(FLOW)/gds_cut/final.gds

# hand-off views of each revision under build/views, one openroad session for each corner
VIEWS := $(BUILD)/views
VIEW_SDC := constraints/erg_func.sdc constraints/erg_common.sdc constraints/erg_shift.sdc

define revision_views
$(VIEWS)/erg_$(1)_%.lib: $(2)/final.odb $(2)/final.spef flow/views.tcl $(KIT_SCRIPTS) $(FLOW_SDC)
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$$* VIEW_REVISION=$(1) VIEW_SOURCE=$(2) VIEW_OUT=$(VIEWS) $(OPENROAD) flow/views.tcl \
	  > $(VIEWS)/views_$(1)_$$*.log 2>&1 || { tail -20 $(VIEWS)/views_$(1)_$$*.log; exit 1; }
$(VIEWS)/erg_$(1).lef: $(VIEWS)/erg_$(1)_SS.lib
	@test -f $$@
$(VIEWS)/erg_$(1).gds: $(2)/final.gds
	cp $$< $$@
$(VIEWS)/erg_$(1).v: $(2)/final.v
	cp $$< $$@
$(VIEWS)/erg_$(1).spef: $(2)/final.spef
	cp $$< $$@
$(VIEWS)/erg_$(1)_sdc.done: $(VIEW_SDC)
	@mkdir -p $(VIEWS)/erg_$(1)_sdc
	cp $(VIEW_SDC) $(VIEWS)/erg_$(1)_sdc/
	touch $$@
views-$(1): $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/erg_$(1)_$(corner).lib) $(VIEWS)/erg_$(1).lef \
  $(VIEWS)/erg_$(1).gds $(VIEWS)/erg_$(1).v $(VIEWS)/erg_$(1).spef $(VIEWS)/erg_$(1)_sdc.done
endef

.PHONY: views-a0 views-b0
$(eval $(call revision_views,a0,$(FLOW)))
$(eval $(call revision_views,b0,$(BUILD)/b0))
views: views-a0 views-b0

# placed cells by unit, and the placement picture for the README, from the final database or DB=
# The ECO's hold and repair buffers carry the resizer's usual names, so they are told apart by
# the ECO's input database, SIZE_BASE.
SIZE := $(BUILD)/size
SIZE_DB = $(if $(filter command line environment,$(origin DB)),$(DB),$(FLOW)/final.odb)
SIZE_BASE ?= $(dir $(SIZE_DB))route/routed.odb

.PHONY: size-breakdown size-breakdown-cut placement-picture

size-breakdown: $(SIZE_DB)
	mkdir -p $(SIZE)
	set -o pipefail; python3 scripts/size_breakdown.py $(if $(SIZE_BASE),--base $(SIZE_BASE)) \
	  --json $(SIZE)/size_breakdown.json --picture $(SIZE)/placement.json $(SIZE_DB) | tee $(SIZE)/size_breakdown.txt

placement-picture: size-breakdown
	$(PYTHON_EXE) flow/placement_picture.py $(SIZE)/placement.json $(SIZE)/placement.png

# bad input: synthesis cells that reach no named register, and most units missing
size-breakdown-cut:
	mkdir -p $(SIZE)
	! python3 scripts/size_breakdown.py tests/cases/size_unassigned/cells.json > $(SIZE)/size_cut.log 2>&1
	grep -q "FAIL  assignment: 3 of 4 cells without a unit in their name could not be assigned" $(SIZE)/size_cut.log
	grep -q "FAIL  units: no cells of session banks" $(SIZE)/size_cut.log
	grep -q "FAIL  units: 0 lanes found" $(SIZE)/size_cut.log
