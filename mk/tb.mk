# Top-level testbench: Verilator with the C++ board models and scoreboard

TB_DIR := $(BUILD)/tb
TB_SOURCES := tb/sim/main.cpp tb/sim/cases.cpp tb/sim/case_util.cpp tb/sim/harness.cpp tb/sim/bench.cpp tb/sim/phy.cpp \
              tb/sim/sram.cpp tb/sim/spi.cpp tb/sim/scoreboard.cpp tb/sim/overflow_cases.cpp tb/sim/capture_cases.cpp \
              tb/sim/fifo_cases.cpp tb/sim/deadline_cases.cpp tb/sim/control_cases.cpp \
              tb/sim/admission_cases.cpp
TB_MODEL := $(wildcard model/ackf_*.cpp)
TB_HEADERS := $(wildcard tb/sim/*.h) model/ackf_model.h
TB_INPUTS := $(RTL_FILES) $(PRIM_FILES) tb/tb_top.sv $(TB_SOURCES) $(TB_MODEL) $(TB_HEADERS) mk/tb.mk
TB_KEY := $(call content_key,$(TB_INPUTS))
TB_SIM := $(TB_DIR)/$(TB_KEY)/Vtb_top
TB_JOBS ?= 2

# case list of the short run, each its own test
TB_SHORT_CASES := short-a short-b short-c short-d short-overflow capture queues deadline in-phase control aging-admission \
                  held-late-pass two-move-chain-answer three-move-chain-answer two-insert-answer
# cases outside CI
TB_LONG_CASES := long-a capture-shed

$(TB_SIM): $(TB_INPUTS)
	rm -rf $(TB_DIR)/$(TB_KEY)
	mkdir -p $(TB_DIR)/$(TB_KEY)
	verilator --cc --exe --build -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --pins-inout-enables --top-module tb_top $(addprefix -y ,$(sort $(dir $(RTL_FILES)))) -Mdir $(TB_DIR)/$(TB_KEY)/obj \
	  +define+ACKF_TB_TOP=tb_top +define+ACKF_TRACE +define+ACKF_ASSERT \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model" -MAKEFLAGS "OPT_FAST=-O3 OPT_SLOW=-O1" \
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

.PHONY: tb-long tb-seen-to-fail
tb-long: $(TB_SIM)
	bash tb/run_cases.sh $(TB_SIM) $(TB_DIR)/long $(TB_LONG_CASES)

# The held bursts, the chain cases and the two-insert bursts on seeds 1 to 3, outside
# CI. The target fails while any run fails.
TB_HELD_CASES := held-late-pass two-move-chain-answer three-move-chain-answer two-insert-answer
.PHONY: tb-held-seeds
tb-held-seeds: $(TB_SIM)
	mkdir -p $(TB_DIR)/held-seeds
	status=0; for name in $(TB_HELD_CASES); do for seed in 1 2 3; do \
	  log=$(TB_DIR)/held-seeds/$$name-seed$$seed.log; \
	  $(TB_SIM) --case=$$name --seed=$$seed > $$log 2>&1 || status=1; \
	  echo "$$name seed $$seed: $$(tail -n 1 $$log)"; \
	  grep -m 6 '^FAIL at' $$log | sed 's/^/    /' || true; done; done; exit $$status

# every check of the testbench made to fail once by an injected fault
tb-seen-to-fail: $(TB_SIM)
	bash tb/seen_to_fail.sh $(CURDIR)/$(TB_SIM) $(TB_DIR)/seen_to_fail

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
	status=0; /usr/bin/time -v $(TB_SIM) --case=full --time-ms=$(TB_FULL_MS) > $(TB_DIR)/full/run.log \
	  2> $(TB_DIR)/full/time.log || status=$$?; \
	grep -E '^(PASS|FAIL) [a-z]|^full' $(TB_DIR)/full/run.log || true; grep 'Elapsed' $(TB_DIR)/full/time.log || true; \
	tail -n 1 $(TB_DIR)/full/run.log; exit $$status

# the same with 30 percent of the forged ACKs on live 4-tuples, outside CI
.PHONY: tb-full-live
tb-full-live: $(TB_SIM)
	mkdir -p $(TB_DIR)/full-live
	status=0; /usr/bin/time -v $(TB_SIM) --case=full-live --time-ms=$(TB_FULL_MS) > $(TB_DIR)/full-live/run.log \
	  2> $(TB_DIR)/full-live/time.log || status=$$?; \
	grep -E '^(PASS|FAIL) [a-z]|^full' $(TB_DIR)/full-live/run.log || true; grep 'Elapsed' $(TB_DIR)/full-live/time.log || true; \
	tail -n 1 $(TB_DIR)/full-live/run.log; exit $$status

# The same traffic on a table first filled to its rated load (314,573 flows) through
# handshakes at the rated new-flow rate over the line-rate mix, outside CI. The fill
# alone is about 210 ms of simulated time.
TB_FULL_LOADED_MS ?= 10
TB_FULL_LOADED_FLOWS ?=
.PHONY: tb-full-loaded
tb-full-loaded: $(TB_SIM)
	mkdir -p $(TB_DIR)/full-loaded
	status=0; /usr/bin/time -v $(TB_SIM) --case=full-loaded --time-ms=$(TB_FULL_LOADED_MS) \
	  $(if $(TB_FULL_LOADED_FLOWS),--fill-flows=$(TB_FULL_LOADED_FLOWS)) > $(TB_DIR)/full-loaded/run.log \
	  2> $(TB_DIR)/full-loaded/time.log || status=$$?; \
	grep -E '^(PASS|FAIL) [a-z]|^full|^fill|^note: .* evicted|^note: .* up to this eviction|^note: new worst' $(TB_DIR)/full-loaded/run.log || true; \
	grep -E 'Elapsed|Maximum resident' $(TB_DIR)/full-loaded/time.log || true; \
	tail -n 1 $(TB_DIR)/full-loaded/run.log; exit $$status

# The in-phase case of the design review's DR-17 at a length outside CI
TB_IN_PHASE_MS ?= 10
.PHONY: tb-in-phase
tb-in-phase: $(TB_SIM)
	mkdir -p $(TB_DIR)/in-phase
	status=0; /usr/bin/time -v $(TB_SIM) --case=in-phase --time-ms=$(TB_IN_PHASE_MS) > $(TB_DIR)/in-phase/run.log \
	  2> $(TB_DIR)/in-phase/time.log || status=$$?; \
	grep -E '^(PASS|FAIL) [a-z]|^in-phase' $(TB_DIR)/in-phase/run.log || true; grep 'Elapsed' $(TB_DIR)/in-phase/time.log || true; \
	tail -n 1 $(TB_DIR)/in-phase/run.log; exit $$status

# Gate-level smoke test on the synthesized netlist. The mapped fabric cells take
# Yosys's installed ECP5 simulation library, read by path at build time; the block RAM,
# I/O, clock and multiplier cells take the testbench's own models.
ECP5_SIM_DIR := $(shell yosys-config --datdir 2>/dev/null)/ecp5
TB_GATE_KEY := $(call content_key,$(RTL_LISTS) $(RTL_FILES) syn/ecp5_cells.sv tb/gate/gate.tcl,$(YOSYS_VERSION))
TB_GATE_DIR := $(TB_DIR)/gate/$(TB_GATE_KEY)
TB_GATE_NETLIST := $(TB_GATE_DIR)/netlist.v
TB_GATE_PRIMS := tb/prims/BB.sv tb/prims/IDDRX1F.sv tb/prims/ODDRX1F.sv tb/prims/EHXPLLL.sv tb/prims/OSCG.sv \
                 tb/prims/DCCA.sv tb/prims/DELAYG.sv tb/prims/DELAYF.sv tb/gate/MULT18X18D.sv \
                 tb/gate/DP16KD.sv tb/gate/tristate_buffer.v
# The library's cells_sim.v declares DP16KD as an empty black box and pulls in a second
# BB, so only its fabric cell files are read, without their includes.
TB_GATE_LIBRARY := $(ECP5_SIM_DIR)/common_sim.vh $(ECP5_SIM_DIR)/ccu2c_sim.vh
TB_GATE_SIM := $(TB_DIR)/gate/$(call content_key,$(TB_GATE_NETLIST) $(TB_GATE_PRIMS) tb/gate/check_models.py tb/tb_top.sv $(TB_SOURCES) $(TB_MODEL) $(TB_HEADERS) mk/tb.mk,$(TB_GATE_KEY))/Vtb_top

$(TB_GATE_NETLIST): $(RTL_FILES) syn/ecp5_cells.sv tb/gate/gate.tcl
	@test -f $(ECP5_SIM_DIR)/common_sim.vh || { echo "tb-gate: no ECP5 simulation library at $(ECP5_SIM_DIR)"; exit 1; }
	rm -rf $(TB_GATE_DIR).tmp && mkdir -p $(TB_GATE_DIR).tmp
	printf '%s\n' $(RTL_FILES) > $(TB_GATE_DIR).tmp/rtl.list
	ACKF_GATE_OUT=$(TB_GATE_DIR).tmp ACKF_RTL_LIST=$(TB_GATE_DIR).tmp/rtl.list \
	  yosys -q -l $(TB_GATE_DIR).tmp/yosys.log -c tb/gate/gate.tcl > /dev/null 2>&1 || \
	  { grep -i -B2 -A6 "error" $(TB_GATE_DIR).tmp/yosys.log | tail -40; exit 1; }
	rm -rf $(TB_GATE_DIR) && mv $(TB_GATE_DIR).tmp $(TB_GATE_DIR)

# every cell type of the netlist needs exactly one model with a body
$(TB_GATE_SIM): $(TB_GATE_NETLIST) $(TB_GATE_PRIMS) tb/gate/check_models.py tb/tb_top.sv $(TB_SOURCES) $(TB_MODEL) $(TB_HEADERS)
	python3 tb/gate/check_models.py -DNO_INCLUDES $(TB_GATE_NETLIST) $(TB_GATE_PRIMS) $(TB_GATE_LIBRARY)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Werror-MODDUP \
	  --pins-inout-enables --top-module tb_top -Mdir $(dir $@)obj -I$(ECP5_SIM_DIR) \
	  +define+ACKF_TB_TOP=tb_top +define+ACKF_GATE +define+NO_INCLUDES \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model -DACKF_GATE" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1" \
	  $(TB_GATE_PRIMS) $(TB_GATE_LIBRARY) $(TB_GATE_NETLIST) tb/tb_top.sv \
	  $(abspath $(TB_SOURCES) $(TB_MODEL)) -o $(CURDIR)/$@ \
	  > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

.PHONY: tb-gate
tb-gate: $(TB_GATE_SIM)
	bash tb/run_cases.sh $(CURDIR)/$(TB_GATE_SIM) $(TB_DIR)/gate/run smoke

# Units of the netlist against their RTL: each unit goes through the gate-level
# synthesis steps alone, and its netlist and RTL run side by side on the same random
# inputs (tests/unit/gate/units.tsv). Covers every block RAM width and both multiplier
# users of the full netlist.
GATE_UNIT_DIR := $(BUILD)/gate_units/$(call content_key,$(RTL_FILES) syn/ecp5_cells.sv tests/unit/gate/synth_unit.tcl,$(YOSYS_VERSION))
GATE_UNIT_TABLE := tests/unit/gate/units.tsv
GATE_UNITS := $(shell tail -n +2 $(GATE_UNIT_TABLE) 2>/dev/null | cut -f1)
GATE_UNIT_MODELS := tb/gate/DP16KD.sv tb/gate/MULT18X18D.sv $(TB_GATE_LIBRARY)
gate_unit_line = "$$(grep -P '^$(1)\t' $(GATE_UNIT_TABLE))"

$(GATE_UNIT_DIR)/%.v: $(RTL_FILES) syn/ecp5_cells.sv tests/unit/gate/synth_unit.tcl $(GATE_UNIT_TABLE)
	mkdir -p $(GATE_UNIT_DIR)
	printf '%s\n' $(RTL_FILES) > $(GATE_UNIT_DIR)/$*.list
	line=$(call gate_unit_line,$*); test -n "$$line"; \
	ACKF_UNIT_TOP=$$(cut -f2 <<< "$$line") ACKF_UNIT_PARAMS=$$(cut -f3 <<< "$$line") \
	ACKF_UNIT_OUT=$@.tmp ACKF_RTL_LIST=$(GATE_UNIT_DIR)/$*.list \
	  yosys -q -l $(GATE_UNIT_DIR)/$*.yosys.log -c tests/unit/gate/synth_unit.tcl > /dev/null
	mv $@.tmp.stat $@.stat && mv $@.tmp $@

.PRECIOUS: $(GATE_UNIT_DIR)/%.v
$(GATE_UNIT_DIR)/%.pass: $(GATE_UNIT_DIR)/%.v tests/unit/gate/lockstep.py $(GATE_UNIT_MODELS)
	python3 tb/gate/check_models.py -DNO_INCLUDES $< $(GATE_UNIT_MODELS)
	python3 tests/unit/gate/lockstep.py $< $(call gate_unit_line,$*) $(GATE_UNIT_DIR)/$*_tb.sv
	iverilog -g2012 -DNO_INCLUDES -s lockstep -o $(GATE_UNIT_DIR)/$*.vvp $(GATE_UNIT_MODELS) $< \
	  $(RTL_FILES) $(GATE_UNIT_DIR)/$*_tb.sv 2> $(GATE_UNIT_DIR)/$*.iverilog.log
	timeout 1800 vvp -n $(GATE_UNIT_DIR)/$*.vvp > $(GATE_UNIT_DIR)/$*.run.log
	grep -E '^(PASS|FAIL) lockstep' $(GATE_UNIT_DIR)/$*.run.log
	grep -q '^PASS lockstep $*:' $(GATE_UNIT_DIR)/$*.run.log
	touch $@

# directed test of the block RAM model itself
$(GATE_UNIT_DIR)/dp16kd.pass: tb/gate/DP16KD.sv tests/unit/gate/tb_dp16kd.sv
	mkdir -p $(GATE_UNIT_DIR)
	iverilog -g2012 -o $(GATE_UNIT_DIR)/dp16kd.vvp $^ 2> $(GATE_UNIT_DIR)/dp16kd.iverilog.log
	timeout 600 vvp -n $(GATE_UNIT_DIR)/dp16kd.vvp > $(GATE_UNIT_DIR)/dp16kd.run.log
	grep -E '^(PASS|FAIL|ERROR)' $(GATE_UNIT_DIR)/dp16kd.run.log
	grep -q '^PASS tb_dp16kd' $(GATE_UNIT_DIR)/dp16kd.run.log
	touch $@

.PHONY: tb-gate-units tb-gate-seen-to-fail
tb-gate-units: $(GATE_UNIT_DIR)/dp16kd.pass $(foreach unit,$(GATE_UNITS),$(GATE_UNIT_DIR)/$(unit).pass)

# The model check and the FIFO comparison must both fail with the library's own
# black-box DP16KD in place of the testbench model.
tb-gate-seen-to-fail: $(GATE_UNIT_DIR)/fifo_18.v $(GATE_UNIT_DIR)/fifo_18.pass
	! python3 tb/gate/check_models.py $< tb/gate/MULT18X18D.sv $(ECP5_SIM_DIR)/cells_sim.v \
	  | tee $(GATE_UNIT_DIR)/library.check.log
	grep -q 'DP16KD: the model in .* is a black box' $(GATE_UNIT_DIR)/library.check.log
	iverilog -g2012 -DNO_INCLUDES -I$(ECP5_SIM_DIR) -s lockstep -o $(GATE_UNIT_DIR)/fifo_18_library.vvp \
	  $(ECP5_SIM_DIR)/cells_sim.v $< $(RTL_FILES) $(GATE_UNIT_DIR)/fifo_18_tb.sv 2> $(GATE_UNIT_DIR)/fifo_18_library.iverilog.log
	timeout 1800 vvp -n $(GATE_UNIT_DIR)/fifo_18_library.vvp > $(GATE_UNIT_DIR)/fifo_18_library.run.log
	grep -E '^(PASS|FAIL) lockstep' $(GATE_UNIT_DIR)/fifo_18_library.run.log
	grep -q '^FAIL lockstep fifo_18:' $(GATE_UNIT_DIR)/fifo_18_library.run.log

# line coverage of rtl/ over the short run's cases
TB_COVERAGE_SIM := $(TB_DIR)/coverage/$(TB_KEY)/Vtb_top
$(TB_COVERAGE_SIM): $(TB_INPUTS)
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style --coverage-line \
	  --pins-inout-enables --top-module tb_top $(addprefix -y ,$(sort $(dir $(RTL_FILES)))) -Mdir $(dir $@)obj \
	  +define+ACKF_TB_TOP=tb_top +define+ACKF_TRACE +define+ACKF_ASSERT \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model -DACKF_COVERAGE" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1" \
	  $(RTL_FILES) $(PRIM_FILES) tb/tb_top.sv \
	  $(abspath $(TB_SOURCES) $(TB_MODEL)) -o $(CURDIR)/$@ \
	  > $(dir $@)build.log 2>&1 || { tail -40 $(dir $@)build.log; exit 1; }

.PHONY: tb-coverage
tb-coverage: $(TB_COVERAGE_SIM)
	rm -f $(dir $(TB_COVERAGE_SIM))*.dat
	cd $(dir $(TB_COVERAGE_SIM)) && ACKF_COVERAGE_DIR=$(CURDIR)/$(dir $(TB_COVERAGE_SIM)) \
	  bash $(CURDIR)/tb/run_cases.sh $(CURDIR)/$(TB_COVERAGE_SIM) run $(TB_SHORT_CASES) || true
	bash tb/coverage_report.sh $(dir $(TB_COVERAGE_SIM)) 90
