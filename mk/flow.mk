# Flow engine: lint, unit testbench and out-of-context timing

FLOW_BUILD := build/flow
FLOW_RTL   := rtl/pkg/ackf_pkg.sv rtl/lib/time_base.sv $(shell cat rtl/flow/files.f)
FLOW_TB    := tests/unit/flow/tb_flow_engine.cpp
FLOW_MODEL := model/ackf_core.cpp model/ackf_frame.cpp model/ackf_traffic.cpp model/ackf_model.h
FLOW_CASE  ?= all
FLOW_MIXED_CYCLES ?= 200000

.PHONY: flow-lint flow-test flow-findings flow-timing

flow-lint:
	verilator --lint-only -Wall --top-module flow_engine tests/unit/flow/lint.vlt $(FLOW_RTL)
	verilator --lint-only -Wall --top-module flow_engine +define+ACKF_ASSERT +define+ACKF_TRACE \
	  tests/unit/flow/lint.vlt $(FLOW_RTL)
	TMPDIR=/tmp yosys -q -p 'read_slang syn/ecp5_cells.sv $(FLOW_RTL) --top flow_engine; hierarchy -check -top flow_engine'
	iverilog -g2012 -s flow_engine -o /dev/null $(FLOW_RTL)
	iverilog -g2012 -s flow_engine -DACKF_ASSERT -o /dev/null $(FLOW_RTL)

# The engine runs with 1000 cycles per millisecond so scrubs run in every case.
$(FLOW_BUILD)/obj/Vflow_engine: $(FLOW_RTL) $(FLOW_TB) $(FLOW_MODEL)
	mkdir -p $(FLOW_BUILD)
	verilator --cc --exe --build -j 2 --assert --public-flat-rw --top-module flow_engine \
	  --x-assign unique --x-initial unique -GCYCLES_PER_MS=1000 \
	  +define+ACKF_ASSERT +define+ACKF_TRACE -Mdir $(FLOW_BUILD)/obj \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model" \
	  $(FLOW_RTL) $(FLOW_TB) $(addprefix $(CURDIR)/,$(filter %.cpp,$(FLOW_MODEL)))

# A run passes only on its closing count line, so a crash, an assertion or a timeout fails.
flow-test: $(FLOW_BUILD)/obj/Vflow_engine
	timeout 1200 $(FLOW_BUILD)/obj/Vflow_engine $(FLOW_CASE) $(FLOW_MIXED_CYCLES) \
	  +verilator+rand+reset+2 | tee $(FLOW_BUILD)/test.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(FLOW_BUILD)/test.log

# Long cases at the bars of the specification, outside CI: the inside ports' lookups
# under a connection flood on a table at the rated load, which the engine is known to
# miss, and the verdicts of in-phase ports at the rated rates. The target fails until
# both pass.
flow-findings: $(FLOW_BUILD)/obj/Vflow_engine
	timeout 600 $(FLOW_BUILD)/obj/Vflow_engine findings $(FLOW_MIXED_CYCLES) \
	  +verilator+rand+reset+2 | tee $(FLOW_BUILD)/findings.log
	grep -q '^2 passed, 0 failed$$' $(FLOW_BUILD)/findings.log

# every check of the deferral cases and of the scoreboard made to fail once by an
# injection (--inject=name), outside CI
.PHONY: flow-seen-to-fail
flow-seen-to-fail: $(FLOW_BUILD)/obj/Vflow_engine
	bash tests/unit/flow/seen_to_fail.sh $(CURDIR)/$(FLOW_BUILD)/obj/Vflow_engine $(FLOW_BUILD)/seen_to_fail

# Out of context the engine must reach 100 MHz, a third above its 75 MHz clock, to
# leave room for the routes to the lanes and the SRAM controller in the full design.
FLOW_SEED ?= 1

flow-timing:
	mkdir -p $(FLOW_BUILD)/timing
	TMPDIR=/tmp yosys -q -l $(FLOW_BUILD)/timing/yosys.log \
	  -p 'read_slang -D SYNTHESIS syn/ecp5_cells.sv $(FLOW_RTL) --top flow_engine; synth_ecp5 -top flow_engine -json $(FLOW_BUILD)/timing/flow_engine.json; tee -q -o $(FLOW_BUILD)/timing/stat.txt stat'
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --freq 100 \
	  --seed $(FLOW_SEED) --threads 2 --json $(FLOW_BUILD)/timing/flow_engine.json \
	  --report $(FLOW_BUILD)/timing/report.json --log $(FLOW_BUILD)/timing/nextpnr.log
	python3 -c "import json,sys; r=json.load(open('$(FLOW_BUILD)/timing/report.json')); \
	  f=r['fmax']; print(f); sys.exit(0 if all(v['achieved'] >= 100.0 for v in f.values()) else 1)"

# The multiply wrapper in both forms: plain registers, and the MULT18X18D that
# synthesis sees under the gate-level model of its registers.
FLOW_MULTIPLY_BUILD := $(FLOW_BUILD)/multiply

.PHONY: flow-multiply-test
flow-multiply-test:
	mkdir -p $(FLOW_MULTIPLY_BUILD)
	iverilog -g2012 -o $(FLOW_MULTIPLY_BUILD)/rtl.vvp rtl/flow/flow_multiply.sv tests/unit/flow/tb_flow_multiply.sv
	iverilog -g2012 -DSYNTHESIS -o $(FLOW_MULTIPLY_BUILD)/cell.vvp tb/gate/MULT18X18D.sv rtl/flow/flow_multiply.sv \
	  tests/unit/flow/tb_flow_multiply.sv 2>&1 | { grep -v 'sorry: constant selects' || true; }
	timeout 300 vvp -n $(FLOW_MULTIPLY_BUILD)/rtl.vvp | tee $(FLOW_MULTIPLY_BUILD)/rtl.log
	timeout 300 vvp -n $(FLOW_MULTIPLY_BUILD)/cell.vvp | tee $(FLOW_MULTIPLY_BUILD)/cell.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(FLOW_MULTIPLY_BUILD)/rtl.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(FLOW_MULTIPLY_BUILD)/cell.log

# Out of context the verifier and the hash must reach 150 MHz, twice their clock,
# because the multiplier row lies far from the engine and the sixteen verifier
# multipliers spread along it. ooc-MODULE with OOC_SEED=2 runs the second seed.
OOC_UNITS += cookie_verifier:150 flow_hash:150
