# Top level: lint, synthesis, packing, place and route, pins, faults and release

YOSYS_VERSION   := $(shell yosys -V 2>/dev/null)
NEXTPNR_VERSION := $(shell nextpnr-ecp5 --version 2>&1 | head -1)
LPF := constraints/ackf_top.lpf

# seeds: the committed one first
PNR_SEED   := 1
PNR_SEEDS  := $(PNR_SEED) 2 3 4

# lint
LINT_KEY := $(call content_key,$(RTL_LISTS) $(RTL_FILES) $(PRIM_FILES) syn/ecp5_cells.sv,$(RTL_FILES) $(YOSYS_VERSION))
LINT_DIR := $(BUILD)/lint/$(LINT_KEY)

.PHONY: lint
lint: $(LINT_DIR)/done

$(LINT_DIR)/done:
	@rm -rf $(LINT_DIR).tmp && mkdir -p $(LINT_DIR).tmp
	@for list in $(RTL_LISTS) tb/prims/files.f; do \
	  test -f $$list || { echo "lint: missing $$list"; exit 1; }; done
	@echo "lint: verilator -Wall on $(words $(RTL_FILES)) files"
	@verilator --lint-only -Wall --top-module ackf_top $(RTL_FILES) $(PRIM_FILES) \
	  > $(LINT_DIR).tmp/verilator.log 2>&1 || { cat $(LINT_DIR).tmp/verilator.log; exit 1; }
	@verilator --lint-only -Wall --top-module ackf_top +define+ACKF_ASSERT +define+ACKF_TRACE \
	  $(RTL_FILES) $(PRIM_FILES) > $(LINT_DIR).tmp/verilator_sim.log 2>&1 || \
	  { cat $(LINT_DIR).tmp/verilator_sim.log; exit 1; }
	@echo "lint: yosys read_slang"
	@yosys -q -l $(LINT_DIR).tmp/slang.log \
	  -p "read_slang -D SYNTHESIS syn/ecp5_cells.sv $(RTL_FILES) --top ackf_top; hierarchy -check -top ackf_top" \
	  > /dev/null 2>&1 || { grep -v '^$$' $(LINT_DIR).tmp/slang.log | tail -30; exit 1; }
	@echo "lint: iverilog -g2012"
	@iverilog -g2012 -s ackf_top -o $(LINT_DIR).tmp/ackf_top.vvp $(RTL_FILES) $(PRIM_FILES) \
	  > $(LINT_DIR).tmp/iverilog.log 2>&1 || { cat $(LINT_DIR).tmp/iverilog.log; exit 1; }
	@touch $(LINT_DIR).tmp/done
	@rm -rf $(LINT_DIR) && mv $(LINT_DIR).tmp $(LINT_DIR)
	@echo "lint: clean"

# synthesis
SYNTH_KEY := $(call content_key,$(RTL_LISTS) $(RTL_FILES) syn/synth.tcl syn/ecp5_cells.sv,$(RTL_FILES) $(YOSYS_VERSION))
SYNTH_DIR := $(BUILD)/synth/$(SYNTH_KEY)
SYNTH_JSON := $(SYNTH_DIR)/ackf_top.json

.PHONY: synth
synth: $(SYNTH_JSON)
	@grep -A40 "=== ackf_top ===" $(SYNTH_DIR)/stat.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|PFUMX|L6MUX21" | head -8

$(SYNTH_JSON):
	@rm -rf $(SYNTH_DIR).tmp && mkdir -p $(SYNTH_DIR).tmp
	@printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR).tmp/rtl.list
	@echo "synth: yosys on $(words $(RTL_FILES)) files into $(SYNTH_DIR)"
	@ACKF_SYNTH_OUT=$(SYNTH_DIR).tmp ACKF_RTL_LIST=$(SYNTH_DIR).tmp/rtl.list \
	  yosys -q -l $(SYNTH_DIR).tmp/yosys.log -c syn/synth.tcl > /dev/null 2>&1 || \
	  { grep -i -B2 -A6 "error" $(SYNTH_DIR).tmp/yosys.log | tail -40; exit 1; }
	@rm -rf $(SYNTH_DIR) && mv $(SYNTH_DIR).tmp $(SYNTH_DIR)

# packing
PACK_KEY := $(call content_key,$(LPF) pnr/nextpnr.sh,$(SYNTH_KEY) $(NEXTPNR_VERSION))
PACK_DIR := $(BUILD)/pack/$(PACK_KEY)

.PHONY: pack
pack: $(PACK_DIR)/report.json
	@grep -P "^Info:\s+(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL|OSCG):\s+\d+/" \
	  $(PACK_DIR)/nextpnr.log | sed 's/^Info:\s*/pack: /' 

$(PACK_DIR)/report.json: $(SYNTH_JSON)
	@rm -rf $(PACK_DIR).tmp && mkdir -p $(PACK_DIR).tmp
	@echo "pack: nextpnr-ecp5 --pack-only into $(PACK_DIR)"
	@pnr/nextpnr.sh pack $(SYNTH_JSON) $(LPF) $(PACK_DIR).tmp || \
	  { grep -E "ERROR|Warning" $(PACK_DIR).tmp/nextpnr.log | head -20; exit 1; }
	@rm -rf $(PACK_DIR) && mv $(PACK_DIR).tmp $(PACK_DIR)

# place and route, every seed side by side
PNR_KEY := $(call content_key,$(LPF) pnr/nextpnr.sh pnr/anchors.py pnr/clock_routes.py,$(SYNTH_KEY) $(NEXTPNR_VERSION))
PNR_DIR := $(BUILD)/pnr/$(PNR_KEY)
PNR_REPORTS := $(foreach seed,$(PNR_SEEDS),$(PNR_DIR)/seed$(seed)/report.json)

.PHONY: pnr
pnr:
	@status=0; $(MAKE) --no-print-directory -k -j4 $(PNR_REPORTS) || status=$$?; \
	python3 scripts/extract_results.py --pnr $(PNR_DIR) --seeds $(PNR_SEEDS) --summary-only; \
	exit $$status

$(PNR_DIR)/seed%/report.json: $(SYNTH_JSON)
	@rm -rf $(PNR_DIR)/seed$*.tmp && mkdir -p $(PNR_DIR)/seed$*.tmp
	@echo "pnr: seed $* into $(PNR_DIR)/seed$*"
	@pnr/nextpnr.sh route $(SYNTH_JSON) $(LPF) $(PNR_DIR)/seed$*.tmp $* || \
	  { grep -E "ERROR|FAIL" $(PNR_DIR)/seed$*.tmp/nextpnr.log | head -20; \
	    rm -rf $(PNR_DIR)/seed$*.failed; mv $(PNR_DIR)/seed$*.tmp $(PNR_DIR)/seed$*.failed; exit 1; }
	@rm -rf $(PNR_DIR)/seed$* && mv $(PNR_DIR)/seed$*.tmp $(PNR_DIR)/seed$*

# bitstream from the committed seed, never committed
# A seed that missed timing keeps its routing in seedN.failed. Its configuration is
# still packed, to show that the routed design packs, into a file whose name says it
# missed timing, and the target says so. It is not an image for a board.
BITSTREAM_SEED := $(PNR_DIR)/seed$(PNR_SEED)

.PHONY: bitstream
bitstream:
	@if [ -f $(BITSTREAM_SEED)/ackf_top.config ]; then \
	  ecppack --compress $(BITSTREAM_SEED)/ackf_top.config $(BITSTREAM_SEED)/ackf_top.bit.tmp && \
	  mv $(BITSTREAM_SEED)/ackf_top.bit.tmp $(BITSTREAM_SEED)/ackf_top.bit && \
	  echo "bitstream: $(BITSTREAM_SEED)/ackf_top.bit ($$(stat -c %s $(BITSTREAM_SEED)/ackf_top.bit) bytes)"; \
	elif [ -f $(BITSTREAM_SEED).failed/ackf_top.config ]; then \
	  ecppack --compress $(BITSTREAM_SEED).failed/ackf_top.config $(BITSTREAM_SEED).failed/ackf_top.timing-failed.bit.tmp && \
	  mv $(BITSTREAM_SEED).failed/ackf_top.timing-failed.bit.tmp $(BITSTREAM_SEED).failed/ackf_top.timing-failed.bit && \
	  echo "bitstream: seed $(PNR_SEED) missed timing; packed $(BITSTREAM_SEED).failed/ackf_top.timing-failed.bit ($$(stat -c %s $(BITSTREAM_SEED).failed/ackf_top.timing-failed.bit) bytes), not for use"; \
	else \
	  echo "bitstream: no routed configuration of seed $(PNR_SEED) in $(PNR_DIR); run make pnr first"; exit 1; \
	fi

# unit tests of the reset control and the request slice
TOP_TEST_DIR := $(BUILD)/top-test

.PHONY: top-test
top-test:
	@mkdir -p $(TOP_TEST_DIR)
	iverilog -g2012 -o $(TOP_TEST_DIR)/reset_ctrl.vvp rtl/lib/reset_sync.sv rtl/lib/sync_bits.sv \
	  rtl/top/reset_ctrl.sv tests/unit/top/tb_reset_ctrl.sv
	timeout 300 vvp -n $(TOP_TEST_DIR)/reset_ctrl.vvp | tee $(TOP_TEST_DIR)/reset_ctrl.log
	grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(TOP_TEST_DIR)/reset_ctrl.log
	iverilog -g2012 -o $(TOP_TEST_DIR)/pipe_slice.vvp rtl/top/pipe_slice.sv tests/unit/top/tb_pipe_slice.sv
	timeout 300 vvp -n $(TOP_TEST_DIR)/pipe_slice.vvp | tee $(TOP_TEST_DIR)/pipe_slice.log
	grep -qE '^[1-9][0-9]* passed, 0 failed$$' $(TOP_TEST_DIR)/pipe_slice.log

# pins
.PHONY: pins
pins:
	python3 scripts/check_pins.py --lpf $(LPF) --top rtl/top/ackf_top.sv

.PHONY: pinplan
pinplan:
	python3 scripts/pinplan.py --out $(LPF)

# out-of-context timing of single units: each unit's own timing target, and ooc-MODULE
# for any module listed as module:MHz, on seed OOC_SEED
OOC_UNITS += flow_engine:100 port_lane:100 host_bus:100
OOC_SEED ?= 1

.PHONY: ooc
ooc: mac-timing lane-timing flow-timing sram-timing host-timing

ooc-%:
	@unit=$*; mhz=$$(printf '%s\n' $(OOC_UNITS) | awk -F: -v u=$* '$$1 == u {print $$2}'); \
	test -n "$$mhz" || { echo "ooc: $* has no target frequency in OOC_UNITS"; exit 1; }; \
	printf '%s\n' $(RTL_FILES) > $(BUILD)/ooc-$*.list; \
	scripts/ooc.sh $* $$mhz $(BUILD)/ooc/$*-seed$(OOC_SEED) $(BUILD)/ooc-$*.list $(OOC_SEED)

# key figures into runs/
.PHONY: results
results:
	python3 scripts/extract_results.py --pnr $(PNR_DIR) --seeds $(PNR_SEEDS) \
	  --synth $(SYNTH_DIR) --out runs/pnr

# planted faults
.PHONY: faults
faults:
	python3 scripts/faults.py check --table faults/table.tsv --work $(BUILD)/faults

# the checks CI runs, in stages separated by /; flow-seen-to-fail waits for flow-test's
# simulator, which both would otherwise build at once
CI_STEPS := faults synth tb-short lint pins pins-doc top-test datapath-test mac-test lane-test flow-test flow-multiply-test sram-test host-test \
            model-test signoff-test tx-registers-test / pack tx-registers flow-seen-to-fail

.PHONY: ci
ci:
	python3 scripts/run_checks.py --jobs $${ACKF_JOBS:-2} --log-dir $(BUILD)/ci $(CI_STEPS)

# every result from committed files
# Place and route runs beside the long simulations, the table-loaded one included. A seed that meets timing routes in
# 15 to 20 minutes, but timing-driven ripup keeps working on one that misses up to
# router2's limit of 1500 iterations, about 75 minutes, so each target may take up to
# two hours.
# The sign-off checks share one SDF of the routed seed, so it is written in a stage of
# its own first; four checks writing it at once removed each other's file.
RELEASE_STEPS := $(CI_STEPS) / pnr tb-full tb-full-loaded tb-held-seeds tb-gate tb-4state tb-coverage model forged-rate ooc / \
                 bitstream results routed-sdf / crossings io-budgets budget-test floorplan census

.PHONY: release
release:
	@test -z "$$(git status --porcelain --untracked-files=no)" || \
	  { echo "release: the work tree has uncommitted changes"; git status --short; exit 1; }
	python3 scripts/run_checks.py --jobs $${ACKF_JOBS:-8} --timeout 7200 --log-dir $(BUILD)/release $(RELEASE_STEPS)
