# Top-level testbench: Verilator with the C++ board models and scoreboard

TB_DIR := $(BUILD)/tb
TB_SOURCES := tb/sim/main.cpp tb/sim/cases.cpp tb/sim/harness.cpp tb/sim/bench.cpp tb/sim/phy.cpp \
              tb/sim/sram.cpp tb/sim/spi.cpp tb/sim/scoreboard.cpp
TB_MODEL := $(wildcard model/ackf_*.cpp)
TB_HEADERS := $(wildcard tb/sim/*.h) model/ackf_model.h
TB_INPUTS := $(RTL_FILES) $(PRIM_FILES) tb/tb_top.sv $(TB_SOURCES) $(TB_MODEL) $(TB_HEADERS) mk/tb.mk
TB_KEY := $(call content_key,$(TB_INPUTS))
TB_SIM := $(TB_DIR)/$(TB_KEY)/Vtb_top
TB_JOBS ?= 2

# case list of the short run, each its own test
TB_SHORT_CASES := short-a short-b

$(TB_SIM): $(TB_INPUTS)
	rm -rf $(TB_DIR)/$(TB_KEY)
	mkdir -p $(TB_DIR)/$(TB_KEY)
	verilator --cc --exe --build -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --pins-inout-enables --top-module tb_top $(addprefix -y ,$(sort $(dir $(RTL_FILES)))) -Mdir $(TB_DIR)/$(TB_KEY)/obj \
	  +define+ACKF_TB_TOP=tb_top +define+ACKF_TRACE +define+ACKF_ASSERT \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
	  $(RTL_FILES) $(PRIM_FILES) tb/tb_top.sv \
	  $(abspath $(TB_SOURCES) $(TB_MODEL)) -o $(CURDIR)/$(TB_SIM) \
	  > $(TB_DIR)/$(TB_KEY)/build.log 2>&1 || { tail -40 $(TB_DIR)/$(TB_KEY)/build.log; exit 1; }

.PHONY: tb-build tb-short tb-case
tb-build: $(TB_SIM)

# one case: make tb-case CASE=name [SEED=n]
tb-case: $(TB_SIM)
	$(TB_SIM) --case=$(CASE) --seed=$(or $(SEED),1)

tb-short: $(TB_SIM)
	bash tb/run_cases.sh $(TB_SIM) $(TB_DIR)/short $(TB_SHORT_CASES)

# four-state Icarus run of ackf_top after reset
TB_FOUR_STATE := $(TB_DIR)/four_state/$(call content_key,$(RTL_FILES) $(PRIM_FILES) tb/icarus/tb_four_state.sv)
.PHONY: tb-4state
tb-4state:
	mkdir -p $(TB_FOUR_STATE)
	iverilog -g2012 -DACKF_ASSERT -s tb_four_state -o $(TB_FOUR_STATE)/sim.vvp \
	  $(addprefix -y ,$(sort $(dir $(RTL_FILES)))) \
	  $(RTL_FILES) $(PRIM_FILES) tb/icarus/tb_four_state.sv
	timeout 1800 vvp -n $(TB_FOUR_STATE)/sim.vvp | tee $(TB_FOUR_STATE)/run.log
	grep -qx '1 passed, 0 failed' $(TB_FOUR_STATE)/run.log

# full-length run outside CI: line rate, 64-byte frames, 90 percent forged ACKs
TB_FULL_MS ?= 100
.PHONY: tb-full
tb-full: $(TB_SIM)
	mkdir -p $(TB_DIR)/full
	/usr/bin/time -v $(TB_SIM) --case=full --time-ms=$(TB_FULL_MS) > $(TB_DIR)/full/run.log 2> $(TB_DIR)/full/time.log; \
	  status=$$?; grep -E '^(PASS|FAIL|full)' $(TB_DIR)/full/run.log; grep 'Elapsed' $(TB_DIR)/full/time.log; \
	  tail -n 1 $(TB_DIR)/full/run.log; exit $$status

# Gate-level smoke test on the synthesized netlist. It needs simulation models of
# every mapped ECP5 cell, written from the cell documentation; until they exist the
# target fails and says so.
TB_GATE_CELLS := tb/gate/cells.sv
.PHONY: tb-gate
tb-gate:
	@if [ ! -f $(TB_GATE_CELLS) ]; then \
	  echo "tb-gate: no models of the mapped ECP5 cells ($(TB_GATE_CELLS)), the netlist cannot be simulated"; \
	  echo "0 passed, 1 failed"; exit 1; fi
