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
