# Transmit output registers: the RGMII transmit cells of the synthesized netlist

.PHONY: tx-registers
tx-registers: $(SYNTH_JSON)
	python3 scripts/check_tx_registers.py $(SYNTH_JSON)

# The check on a one-port design: it must pass as written and fail on copies of its
# netlist with a LUT in front of TX_CTL, an asynchronous clear on a TX_CTL flop and on a
# flop behind it, an unknown cell behind TX_CTL, a TXD pin without its ODDRX1F and a TXD
# clear formed in logic, and with no netlist at all. Each copy must fail for its own reason.
TX_REGISTERS_TEST_DIR := $(BUILD)/tx-registers-test
TX_REGISTERS_CASES := lut async cone unparsed no_oddr txd_reset
tx_registers_check = python3 scripts/check_tx_registers.py --top tx_registers_top $(1) > $(2) 2>&1

$(TX_REGISTERS_TEST_DIR)/good.json: tests/cases/tx_registers/tx_registers_top.sv syn/ecp5_cells.sv
	@rm -rf $(@D) && mkdir -p $(@D)
	@yosys -q -l $(@D)/yosys.log -p "read_slang -D SYNTHESIS syn/ecp5_cells.sv $< --top tx_registers_top; \
	  hierarchy -check -top tx_registers_top; synth_ecp5 -top tx_registers_top -abc9 -json $@.tmp" \
	  > /dev/null 2>&1 || { tail -20 $(@D)/yosys.log; exit 1; }
	@mv $@.tmp $@

.PHONY: tx-registers-test
tx-registers-test: $(TX_REGISTERS_TEST_DIR)/good.json
	@dir=$(TX_REGISTERS_TEST_DIR); \
	$(call tx_registers_check,$$dir/good.json,$$dir/good.txt) || \
	  { cat $$dir/good.txt; echo "tx-registers-test: FAIL, the clean design does not pass"; exit 1; }; \
	grep -q "^tx-registers: pass, 6 ODDRX1F cells on 1 port" $$dir/good.txt || \
	  { cat $$dir/good.txt; echo "tx-registers-test: FAIL, no verdict"; exit 1; }
	@python3 tests/cases/tx_registers/plant_faults.py $(TX_REGISTERS_TEST_DIR)/good.json \
	  $(TX_REGISTERS_TEST_DIR) $(TX_REGISTERS_CASES)
	@dir=$(TX_REGISTERS_TEST_DIR); \
	for case in $(TX_REGISTERS_CASES) missing; do \
	  if $(call tx_registers_check,$$dir/$$case.json,$$dir/$$case.txt); then \
	    cat $$dir/$$case.txt; echo "tx-registers-test: FAIL, the $$case netlist passed"; exit 1; fi; done; \
	expect() { grep -qE "$$2" $$dir/$$1.txt || \
	  { cat $$dir/$$1.txt; echo "tx-registers-test: FAIL, the $$1 netlist failed for another reason"; exit 1; }; }; \
	expect lut "FAIL: rgmii_tx_ctl\[0\] D0: is driven by LUT4 "; \
	expect async "FAIL: rgmii_tx_ctl\[0\] D1: flop line_fall is set or cleared at once by tx_reset"; \
	expect cone "FAIL: rgmii_tx_ctl\[0\] D[01]: flop line_(en|fall) is fed by flop valid_sample, which is set or cleared at once by tx_reset"; \
	expect unparsed "FAIL, unparsed cell .* \(LUT9\)"; \
	expect no_oddr "FAIL: rgmii_txd\[2\]: no ODDRX1F drives the pin, it is driven by TRELLIS_FF"; \
	expect txd_reset "FAIL: rgmii_txd\[1\] D1: flop .* is cleared by .*, which is not a clk125 flop"; \
	expect missing "FAIL, cannot read the netlist"; \
	echo "tx-registers-test: clean design passes; a LUT before TX_CTL, asynchronous clears on and behind TX_CTL, an unknown cell, a TXD pin without ODDRX1F, a TXD clear from logic and a missing netlist all fail"
