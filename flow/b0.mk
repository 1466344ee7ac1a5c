# B0: metal-only ECO on A0's final database, its GDS and the layout XOR against A0
# This file uses the stamps, OpenROAD command and GDS lists of flow/flow.mk and flow/final.mk, so it
# is included after them.

B0_OUT := $(BUILD)/b0
B0_START := $(FLOW)/final.odb
B0_INPUTS := $(B0_START) $(FLOW)/final.spef flow/b0_eco.tcl flow/b0_landing.tcl flow/b0_landing.py \
  flow/b0_landing_check.tcl flow/b0_scratch.tcl $(KIT_SCRIPTS) $(FLOW_SDC)
B0_RUN = B0_OUT=$(B0_OUT) B0_START=$(B0_START) $(OPENROAD) flow/b0_eco.tcl
LAYOUT_XOR = $(PYTHON_EXE) scripts/layout_xor.py --threads $(THREADS)

.PHONY: b0-eco b0-route b0-gds b0-xor xor-cases

b0-eco: $(B0_OUT)/groute.odb
	@cat $(B0_OUT)/reports/b0_loop_timing.txt
b0-route: $(B0_OUT)/final.odb
	@cat $(B0_OUT)/reports/b0_final_timing.txt
b0-gds: $(B0_OUT)/final.gds
b0-xor: $(B0_OUT)/xor.log

# re-tie and global route
$(STAMPS)/b0_eco.sum: $(B0_INPUTS) FORCE
	$(call stamp,)
$(B0_OUT)/groute.odb: $(STAMPS)/b0_eco.sum
	@mkdir -p $(@D)
	$(B0_RUN) > $(B0_OUT)/eco.log 2>&1 || { tail -20 $(B0_OUT)/eco.log; exit 1; }
	@grep -E "^(change|instances|loop .: bit|status: next)" $(B0_OUT)/eco.log

# The same stage with detailed route, netlists and extraction. Run it alone, because detailed
# routing takes most of the machine's memory.
$(STAMPS)/b0_route.sum: $(B0_INPUTS) FORCE
	$(call stamp,route)
$(B0_OUT)/final.odb: $(STAMPS)/b0_route.sum
	@mkdir -p $(@D)
	rm -f $(B0_OUT)/b0_pins.txt
	@for round in 1 2 3 4; do \
	  B0_ROUTE=1 $(B0_RUN) > $(B0_OUT)/route.log 2>&1 && exit 0; \
	  cp $(B0_OUT)/route.log $(B0_OUT)/route_round$$round.log; \
	  pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(B0_OUT)/route.log | head -1); \
	  if [ -z "$$pin" ] || [ $$round = 4 ]; then tail -20 $(B0_OUT)/route.log; exit 1; fi; \
	  echo "b0 route round $$round: $$pin without access"; \
	  echo "$$pin" >> $(B0_OUT)/b0_pins.txt; \
	done
$(B0_OUT)/final.def $(B0_OUT)/final.v $(B0_OUT)/final_pg.v $(B0_OUT)/final.spef: $(B0_OUT)/final.odb
	@test -f $@

# GDS, streamed as A0's
$(STAMPS)/b0_gds.sum: $(B0_OUT)/final.def flow/gds.py FORCE
	$(call stamp,)
$(B0_OUT)/final.gds: $(STAMPS)/b0_gds.sum
	$(PYTHON_EXE) flow/gds.py --def $(B0_OUT)/final.def --top erg --lyt $(KIT)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --black-box 'fakeram.*' --gds $(GDS_CELLS) --out $@ > $(B0_OUT)/gds.log 2>&1 \
	  || { tail -20 $(B0_OUT)/gds.log; exit 1; }
	@tail -1 $(B0_OUT)/gds.log

# front-end and in-cell layers of A0 and B0
$(B0_OUT)/xor.log: $(FLOW)/final.gds $(B0_OUT)/final.gds scripts/layout_xor.py
	$(LAYOUT_XOR) $(FLOW)/final.gds $(B0_OUT)/final.gds > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	mv $@.new $@
	@tail -1 $@

# the M1 shapes of the XOR by the net whose via landing made them (an analysis, not a check)
.PHONY: b0-xor-slivers
b0-xor-slivers: $(FLOW)/final.gds $(B0_OUT)/final.gds $(FLOW)/final.def $(B0_OUT)/final.def
	$(PYTHON_EXE) scripts/xor_slivers.py $(FLOW)/final.gds $(B0_OUT)/final.gds $(FLOW)/final.def \
	  $(B0_OUT)/final.def --eco-report $(B0_OUT)/reports/b0_eco.txt > $(B0_OUT)/xor_slivers.txt
	@tail -8 $(B0_OUT)/xor_slivers.txt

# bad inputs for the XOR, each pair written afresh by scripts/layout_xor.py --write-case: a gate
# shape moved by 54 nm, and the fin layer left out of both files
XOR_CASES := $(B0_OUT)/xor_cases
xor-cases:
	@mkdir -p $(XOR_CASES)
	$(LAYOUT_XOR) --write-case $(XOR_CASES)/moved_gate --moved 7/0 > $(XOR_CASES)/write.log 2>&1
	$(LAYOUT_XOR) --write-case $(XOR_CASES)/missing_fin --missing 2/0 >> $(XOR_CASES)/write.log 2>&1
	! $(LAYOUT_XOR) $(XOR_CASES)/moved_gate/a.gds $(XOR_CASES)/moved_gate/b.gds > $(XOR_CASES)/moved_gate.log 2>&1
	grep -q "ERROR: layer 7/0 Gate: 2 xor shapes" $(XOR_CASES)/moved_gate.log
	! $(LAYOUT_XOR) $(XOR_CASES)/missing_fin/a.gds $(XOR_CASES)/missing_fin/b.gds > $(XOR_CASES)/missing_fin.log 2>&1
	grep -q "ERROR: layer 2/0 fin is missing from both files" $(XOR_CASES)/missing_fin.log
	$(LAYOUT_XOR) $(XOR_CASES)/moved_gate/a.gds $(XOR_CASES)/moved_gate/a.gds > $(XOR_CASES)/same.log 2>&1
