# scan shift simulation through every chain

SCAN_NETLIST ?= $(BUILD)/flow/final.v
SCAN_SHIFT_DIR ?= $(OWN)/scan_shift
SCAN_SHIFT_TIMEOUT ?= 3600
SCAN_MODELS = $(KIT_MODELS) $(KIT_VERILOG)/empty.v $(MACRO_MODELS)
SCAN_KIT_FLOPS = $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: scan-shift scan-shift-cut

# The chains are traced on the netlist as written, and the bench shifts through a copy in which
# LVT and SLVT cells are renamed to their RVT twins, because the kit models RVT cells only.
# Flop and latch outputs get 10 ps in a copy of the kit's sequential models. With every cell at
# zero delay, a flop deeper in the clock tree samples its neighbour's new value and the chain
# shifts two places on one edge.
scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_SHIFT_DIR)
	python3 scripts/scan_chains.py $< --models $(SCAN_MODELS) --table $(SCAN_SHIFT_DIR)/chains.txt \
	  --members $(SCAN_SHIFT_DIR)/members.txt > $(SCAN_SHIFT_DIR)/chains.log 2>&1 \
	  || { tail -n 24 $(SCAN_SHIFT_DIR)/chains.log; exit 1; }
	sed -E "s/_ASAP7_75t_S?L /_ASAP7_75t_R /$(SCAN_SHIFT_CUT)" $< > $(SCAN_SHIFT_DIR)/netlist.v
	sed -E 's/^(\s*)buf \((Q|QN),/\1buf #0.01 (\2,/' $(SCAN_KIT_FLOPS) > $(SCAN_SHIFT_DIR)/flops.v
	grep -q "buf #0.01 (QN," $(SCAN_SHIFT_DIR)/flops.v
	iverilog -g2012 -s scan_shift_tb -o $(SCAN_SHIFT_DIR)/sim.vvp tb/scan_shift_tb.sv $(MACRO_MODELS) \
	  $(SCAN_SHIFT_DIR)/netlist.v $(filter-out $(SCAN_KIT_FLOPS),$(KIT_MODELS)) $(SCAN_SHIFT_DIR)/flops.v \
	  $(KIT_VERILOG)/empty.v > $(SCAN_SHIFT_DIR)/build.log 2>&1 \
	  || { grep -v "sorry: ifnone" $(SCAN_SHIFT_DIR)/build.log | tail -20; exit 1; }
	timeout $(SCAN_SHIFT_TIMEOUT) vvp -n $(SCAN_SHIFT_DIR)/sim.vvp +chains=$(SCAN_SHIFT_DIR)/chains.txt \
	  > $(SCAN_SHIFT_DIR)/sim.log 2>&1 \
	  || { status=$$?; tail -n 5 $(SCAN_SHIFT_DIR)/sim.log; echo "SCAN-SHIFT FAIL vvp exit $$status"; exit 1; }
	@grep -E "^(chain |SCAN-SHIFT|shifted| +[0-9]+ +clk)" $(SCAN_SHIFT_DIR)/sim.log
	@grep -q "^SCAN-SHIFT PASS" $(SCAN_SHIFT_DIR)/sim.log

# bad input: one spare flop's scan input is tied low in a copy, which must fail its chain in the
# simulation and in the trace
SCAN_SHIFT_CUT_FLOP := spare_grid_0_5_sdfh_0
SCAN_SHIFT_CUT_DIR ?= $(OWN)/scan_shift_cut

scan-shift-cut: $(SCAN_NETLIST)
	! $(MAKE) --no-print-directory scan-shift SCAN_SHIFT_DIR=$(SCAN_SHIFT_CUT_DIR) \
	  SCAN_SHIFT_CUT="; / $(SCAN_SHIFT_CUT_FLOP) /,/;/ s/\.SI\([^)]*\)/.SI(1'b0)/"
	chain=$$(awk '$$3 == "$(SCAN_SHIFT_CUT_FLOP)" {print $$1}' $(SCAN_SHIFT_CUT_DIR)/members.txt); \
	  test -n "$$chain" && grep -qx "SCAN-SHIFT FAIL chain $$chain" $(SCAN_SHIFT_CUT_DIR)/sim.log
	! python3 scripts/scan_chains.py $(SCAN_SHIFT_CUT_DIR)/netlist.v --models $(SCAN_MODELS) \
	  > $(SCAN_SHIFT_CUT_DIR)/chains_cut.log 2>&1
	grep -q "SCAN-CHAINS FAIL SI of $(SCAN_SHIFT_CUT_FLOP) is driven by 1'b0" $(SCAN_SHIFT_CUT_DIR)/chains_cut.log
