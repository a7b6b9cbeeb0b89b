# Sign-off on the routed design: clock-domain crossings, the RGMII budget and the floorplan

# Routed seed from make pnr, unless pointed elsewhere. A seed that missed its clocks is
# kept as seedN.failed and is still checked, because its crossings are routed all the same.
SIGNOFF_SEED   ?= $(PNR_SEED)
SIGNOFF_ROUTED ?= $(firstword $(wildcard $(PNR_DIR)/seed$(SIGNOFF_SEED) $(PNR_DIR)/seed$(SIGNOFF_SEED).failed) \
                    $(PNR_DIR)/seed$(SIGNOFF_SEED))
SIGNOFF_DIR    := $(BUILD)/signoff/$(subst /,_,$(patsubst $(BUILD)/%,%,$(SIGNOFF_ROUTED)))
SIGNOFF_DEVICE := --85k --package CABGA554 --speed 7

# nextpnr writes no SDF during make pnr, so it reloads the routed netlist and writes one
$(SIGNOFF_DIR)/routed.sdf: $(wildcard $(SIGNOFF_ROUTED)/routed.json)
	@for file in routed.json report.json nextpnr.log; do \
	  test -s $(SIGNOFF_ROUTED)/$$file || \
	    { echo "signoff: no $$file in $(SIGNOFF_ROUTED), run make pnr first"; exit 1; }; done
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: SDF of $(SIGNOFF_ROUTED)/routed.json"
	@nextpnr-ecp5 $(SIGNOFF_DEVICE) --json $(SIGNOFF_ROUTED)/routed.json --lpf $(LPF) \
	  --no-pack --no-place --no-route --sdf $@.tmp --log $(SIGNOFF_DIR)/sdf.log > /dev/null 2>&1 || \
	  { tail -5 $(SIGNOFF_DIR)/sdf.log; exit 1; }
	@mv $@.tmp $@

.PHONY: crossings
crossings: $(SIGNOFF_DIR)/routed.sdf
	python3 scripts/check_crossings.py --routed $(SIGNOFF_ROUTED)/routed.json --sdf $< \
	  --report $(SIGNOFF_ROUTED)/report.json --log $(SIGNOFF_ROUTED)/nextpnr.log \
	  --out $(SIGNOFF_DIR)/crossings.txt

.PHONY: rgmii-budget
rgmii-budget: $(SIGNOFF_DIR)/routed.sdf
	python3 scripts/rgmii_budget.py --routed $(SIGNOFF_ROUTED)/routed.json --sdf $< \
	  --lpf $(LPF) --report $(SIGNOFF_ROUTED)/report.json --out $(SIGNOFF_DIR)/rgmii_budget.txt

.PHONY: floorplan
floorplan: $(SIGNOFF_DIR)/routed.sdf
	python3 scripts/placement_summary.py --routed $(SIGNOFF_ROUTED)/routed.json --sdf $< \
	  --out $(SIGNOFF_DIR)/floorplan.txt

# The crossing check on a small three-clock design: it must pass as written, and fail
# with one unsynchronized register or with a report section missing.
SIGNOFF_TEST_DIR := $(BUILD)/signoff/selftest
SIGNOFF_TEST_RTL := rtl/lib/reset_sync.sv rtl/lib/sync_bits.sv rtl/lib/async_fifo.sv \
                    tests/cases/signoff/crossing_top.sv

$(SIGNOFF_TEST_DIR)/%/routed.sdf: $(SIGNOFF_TEST_RTL) tests/cases/signoff/crossing.lpf
	@rm -rf $(@D) && mkdir -p $(@D)
	@echo "signoff-test: $* design"
	@yosys -q -l $(@D)/yosys.log -p "read_slang -D SYNTHESIS $(if $(filter bad,$*),-D UNSYNCHRONIZED) \
	  syn/ecp5_cells.sv $(SIGNOFF_TEST_RTL) --top crossing_top; hierarchy -check -top crossing_top; \
	  synth_ecp5 -top crossing_top -abc9 -json $(@D)/crossing.json" > /dev/null 2>&1 || \
	  { tail -20 $(@D)/yosys.log; exit 1; }
	@nice -n 10 nextpnr-ecp5 $(SIGNOFF_DEVICE) --json $(@D)/crossing.json --lpf tests/cases/signoff/crossing.lpf \
	  --placer static --seed 1 --threads 1 --report $(@D)/report.json --detailed-timing-report \
	  --write $(@D)/routed.json --log $(@D)/nextpnr.log > /dev/null 2>&1 || \
	  { grep -E "ERROR" $(@D)/nextpnr.log; exit 1; }
	@nextpnr-ecp5 $(SIGNOFF_DEVICE) --json $(@D)/routed.json --lpf tests/cases/signoff/crossing.lpf \
	  --no-pack --no-place --no-route --sdf $@ --log $(@D)/sdf.log > /dev/null 2>&1 || \
	  { tail -5 $(@D)/sdf.log; exit 1; }

signoff_test_check = python3 scripts/check_crossings.py --routed $(1)/routed.json --sdf $(1)/routed.sdf \
                       --report $(2) --log $(1)/nextpnr.log > $(3) 2>&1

.PHONY: signoff-test
signoff-test: $(SIGNOFF_TEST_DIR)/good/routed.sdf $(SIGNOFF_TEST_DIR)/bad/routed.sdf
	@dir=$(SIGNOFF_TEST_DIR); \
	$(call signoff_test_check,$$dir/good,$$dir/good/report.json,$$dir/good.txt) || \
	  { cat $$dir/good.txt; echo "signoff-test: FAIL, the clean design does not pass"; exit 1; }; \
	grep -q "crossings: pass" $$dir/good.txt || { echo "signoff-test: FAIL, no verdict"; exit 1; }; \
	if $(call signoff_test_check,$$dir/bad,$$dir/bad/report.json,$$dir/bad.txt); then \
	  echo "signoff-test: FAIL, the unsynchronized register was not caught"; exit 1; fi; \
	grep -q "FAIL: core_clk -> clk125 into .*no listed synchronizer" $$dir/bad.txt || \
	  { cat $$dir/bad.txt; echo "signoff-test: FAIL, the bad design failed for another reason"; exit 1; }; \
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); r.pop('detailed_net_timings'); \
	  json.dump(r, open(sys.argv[2], 'w'))" $$dir/good/report.json $$dir/no_nets.json; \
	if $(call signoff_test_check,$$dir/good,$$dir/no_nets.json,$$dir/no_nets.txt); then \
	  echo "signoff-test: FAIL, a report without net timings passed"; exit 1; fi; \
	echo "signoff-test: clean design passes, unsynchronized register and missing report section fail"
