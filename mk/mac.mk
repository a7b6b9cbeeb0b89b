# MAC and clock-crossing library: lint, unit tests and out-of-context timing

MAC_BUILD := build/mac
MAC_LIB   := $(filter-out rtl/lib/time_base.sv,$(shell cat rtl/lib/files.f))
MAC_RTL   := rtl/pkg/ackf_pkg.sv $(MAC_LIB) $(shell cat rtl/mac/files.f)
MAC_PRIMS := tb/prims/DELAYF.sv tb/prims/IDDRX1F.sv tb/prims/ODDRX1F.sv
MAC_TESTS := tests/unit/mac
MAC_WAIVER := rtl/mac/package.vlt

.PHONY: mac-lint mac-test mac-test-fifo mac-test-port mac-test-seeds mac-timing mac-port-timing

mac-lint:
	verilator --lint-only -Wall rtl/lib/reset_sync.sv
	verilator --lint-only -Wall rtl/lib/sync_bits.sv
	verilator --lint-only -Wall rtl/lib/reset_sync.sv rtl/lib/async_fifo.sv
	verilator --lint-only -Wall $(MAC_WAIVER) rtl/pkg/ackf_pkg.sv rtl/mac/rx_mac.sv
	verilator --lint-only -Wall $(MAC_WAIVER) rtl/pkg/ackf_pkg.sv rtl/mac/tx_mac.sv
	verilator --lint-only -Wall $(MAC_WAIVER) $(MAC_RTL) $(MAC_PRIMS) --top-module mac_port
	verilator --lint-only -Wall $(MAC_WAIVER) +define+ACKF_ASSERT $(MAC_RTL) $(MAC_PRIMS) --top-module mac_port
	iverilog -g2012 -o /dev/null $(MAC_RTL) $(MAC_PRIMS)
	TMPDIR=/tmp yosys -q -p 'read_slang -D SYNTHESIS syn/ecp5_cells.sv $(MAC_RTL) --top mac_port; hierarchy -check -top mac_port'

# A run passes only if it prints its PASS line, so a crash or a timeout fails.
mac-test: mac-test-fifo mac-test-port

mac-test-fifo:
	mkdir -p $(MAC_BUILD)
	iverilog -g2012 -o $(MAC_BUILD)/tb_fifo_small.vvp $(MAC_LIB) $(MAC_TESTS)/tb_async_fifo.sv
	timeout 600 vvp -n $(MAC_BUILD)/tb_fifo_small.vvp > $(MAC_BUILD)/tb_fifo_small.log
	grep -q '^PASS tb_async_fifo' $(MAC_BUILD)/tb_fifo_small.log
	iverilog -g2012 -P tb_async_fifo.DEPTH_LOG2=10 -P tb_async_fifo.WR_PERIOD=12.1 \
	  -P tb_async_fifo.RD_PERIOD=6.7 -P tb_async_fifo.SEED=7 -P tb_async_fifo.PREFETCH=3 \
	  -o $(MAC_BUILD)/tb_fifo_deep.vvp $(MAC_LIB) $(MAC_TESTS)/tb_async_fifo.sv
	timeout 600 vvp -n $(MAC_BUILD)/tb_fifo_deep.vvp > $(MAC_BUILD)/tb_fifo_deep.log
	grep -q '^PASS tb_async_fifo' $(MAC_BUILD)/tb_fifo_deep.log
	iverilog -g2012 -DACKF_FIFO_CELLS -P tb_async_fifo.DEPTH_LOG2=10 -P tb_async_fifo.OUTPUT_REGISTER=1 \
	  -P tb_async_fifo.PREFETCH=3 -P tb_async_fifo.WR_PERIOD=12.1 -P tb_async_fifo.RD_PERIOD=6.7 \
	  -P tb_async_fifo.SEED=3 -o $(MAC_BUILD)/tb_fifo_cells.vvp $(MAC_LIB) $(MAC_TESTS)/DP16KD.sv \
	  $(MAC_TESTS)/tb_async_fifo.sv
	timeout 600 vvp -n $(MAC_BUILD)/tb_fifo_cells.vvp > $(MAC_BUILD)/tb_fifo_cells.log
	grep -q '^PASS tb_async_fifo' $(MAC_BUILD)/tb_fifo_cells.log
	iverilog -g2012 -DACKF_ASSERT -P tb_async_fifo.READ_AHEAD=1 -P tb_async_fifo.PREFETCH=4 \
	  -P tb_async_fifo.WR_PERIOD=13.3 -P tb_async_fifo.RD_PERIOD=8.0 -P tb_async_fifo.SEED=5 \
	  -o $(MAC_BUILD)/tb_fifo_ahead.vvp $(MAC_LIB) $(MAC_TESTS)/tb_async_fifo.sv
	timeout 600 vvp -n $(MAC_BUILD)/tb_fifo_ahead.vvp > $(MAC_BUILD)/tb_fifo_ahead.log
	grep -q '^PASS tb_async_fifo' $(MAC_BUILD)/tb_fifo_ahead.log
	iverilog -g2012 -DACKF_ASSERT -DACKF_FIFO_CELLS -P tb_async_fifo.READ_AHEAD=1 -P tb_async_fifo.DEPTH_LOG2=10 \
	  -P tb_async_fifo.OUTPUT_REGISTER=1 -P tb_async_fifo.PREFETCH=3 -P tb_async_fifo.WR_PERIOD=13.3 \
	  -P tb_async_fifo.RD_PERIOD=8.0 -P tb_async_fifo.SEED=9 -o $(MAC_BUILD)/tb_fifo_ahead_cells.vvp \
	  $(MAC_LIB) $(MAC_TESTS)/DP16KD.sv $(MAC_TESTS)/tb_async_fifo.sv
	timeout 600 vvp -n $(MAC_BUILD)/tb_fifo_ahead_cells.vvp > $(MAC_BUILD)/tb_fifo_ahead_cells.log
	grep -q '^PASS tb_async_fifo' $(MAC_BUILD)/tb_fifo_ahead_cells.log
	iverilog -g2012 -DACKF_FIFO_CELLS -P tb_async_fifo.REGISTERED_FREE=1 -P tb_async_fifo.DEPTH_LOG2=10 \
	  -P tb_async_fifo.OUTPUT_REGISTER=1 -P tb_async_fifo.WR_PERIOD=8.0 -P tb_async_fifo.RD_PERIOD=13.3 \
	  -P tb_async_fifo.SEED=11 -o $(MAC_BUILD)/tb_fifo_registered.vvp $(MAC_LIB) $(MAC_TESTS)/DP16KD.sv \
	  $(MAC_TESTS)/tb_async_fifo.sv
	timeout 600 vvp -n $(MAC_BUILD)/tb_fifo_registered.vvp > $(MAC_BUILD)/tb_fifo_registered.log
	grep -q '^PASS tb_async_fifo' $(MAC_BUILD)/tb_fifo_registered.log
	iverilog -g2012 -DACKF_ASSERT -DACKF_FIFO_CELLS -P tb_async_fifo.READ_RESET_STAGES=3 -P tb_async_fifo.READ_AHEAD=1 \
	  -P tb_async_fifo.DEPTH_LOG2=10 -P tb_async_fifo.OUTPUT_REGISTER=1 -P tb_async_fifo.PREFETCH=3 \
	  -P tb_async_fifo.WR_PERIOD=13.3 -P tb_async_fifo.RD_PERIOD=8.0 -P tb_async_fifo.SEED=13 \
	  -o $(MAC_BUILD)/tb_fifo_sync_reset.vvp $(MAC_LIB) $(MAC_TESTS)/DP16KD.sv $(MAC_TESTS)/tb_async_fifo.sv
	timeout 600 vvp -n $(MAC_BUILD)/tb_fifo_sync_reset.vvp > $(MAC_BUILD)/tb_fifo_sync_reset.log
	grep -q '^PASS tb_async_fifo' $(MAC_BUILD)/tb_fifo_sync_reset.log
	iverilog -g2012 -DACKF_ASSERT -P tb_async_fifo.READ_RESET_STAGES=2 -P tb_async_fifo.WR_PERIOD=6.1 \
	  -P tb_async_fifo.RD_PERIOD=11.3 -P tb_async_fifo.SEED=17 -o $(MAC_BUILD)/tb_fifo_sync_direct.vvp \
	  $(MAC_LIB) $(MAC_TESTS)/tb_async_fifo.sv
	timeout 600 vvp -n $(MAC_BUILD)/tb_fifo_sync_direct.vvp > $(MAC_BUILD)/tb_fifo_sync_direct.log
	grep -q '^PASS tb_async_fifo' $(MAC_BUILD)/tb_fifo_sync_direct.log

mac-test-port:
	mkdir -p $(MAC_BUILD)
	iverilog -g2012 -DACKF_ASSERT -o $(MAC_BUILD)/tb_port.vvp $(MAC_RTL) $(MAC_PRIMS) $(MAC_TESTS)/tb_mac_port.sv
	timeout 900 vvp -n $(MAC_BUILD)/tb_port.vvp > $(MAC_BUILD)/tb_port.log
	tail -5 $(MAC_BUILD)/tb_port.log
	! grep -q 'ERROR' $(MAC_BUILD)/tb_port.log
	grep -q '^PASS tb_mac_port' $(MAC_BUILD)/tb_port.log

# Longer check outside CI: the port testbench on four more seeds, two at a time.
# Other seeds change the order in which events meet across the clock domains.
MAC_SEEDS := 2 3 4 5

mac-test-seeds: $(foreach seed,$(MAC_SEEDS),$(MAC_BUILD)/seed$(seed).pass)

$(MAC_BUILD)/seed%.pass: $(MAC_RTL) $(MAC_PRIMS) $(MAC_TESTS)/tb_mac_port.sv
	mkdir -p $(MAC_BUILD)
	iverilog -g2012 -DACKF_ASSERT -P tb_mac_port.SEED=$* -o $(MAC_BUILD)/tb_port_seed$*.vvp \
	  $(MAC_RTL) $(MAC_PRIMS) $(MAC_TESTS)/tb_mac_port.sv
	timeout 900 vvp -n $(MAC_BUILD)/tb_port_seed$*.vvp > $(MAC_BUILD)/tb_port_seed$*.log
	! grep -q 'ERROR' $(MAC_BUILD)/tb_port_seed$*.log
	grep -q '^PASS tb_mac_port' $(MAC_BUILD)/tb_port_seed$*.log
	touch $@

# Out-of-context timing of the two MACs, placed for 125 MHz. Each must reach a third
# more than its clock, so it keeps its margin inside the full design.
MAC_FMAX_MIN := 167

mac-timing: mac-port-timing
	mkdir -p $(MAC_BUILD)
	printf '%s\n' $(MAC_RTL) > $(MAC_BUILD)/ooc.list
	scripts/ooc.sh rx_mac 125 $(MAC_BUILD)/ooc/rx_mac $(MAC_BUILD)/ooc.list > $(MAC_BUILD)/ooc_rx_mac.txt
	scripts/ooc.sh tx_mac 125 $(MAC_BUILD)/ooc/tx_mac $(MAC_BUILD)/ooc.list > $(MAC_BUILD)/ooc_tx_mac.txt
	cat $(MAC_BUILD)/ooc_rx_mac.txt $(MAC_BUILD)/ooc_tx_mac.txt
	awk -v floor=$(MAC_FMAX_MIN) '/ MHz \(target/ { seen++; if ($$4 + 0 < floor) low++ } \
	  END { if (seen != 2 || low) { print "mac-timing: " seen + 0 " clocks reported, " low + 0 " below " floor " MHz"; exit 1 } }' \
	  $(MAC_BUILD)/ooc_rx_mac.txt $(MAC_BUILD)/ooc_tx_mac.txt

# The whole port with both FIFOs, placed on port 0's pins, because the RGMII cells keep
# mac_port out of the out-of-context flow. The TX FIFO's read side and the frame-end
# count live here and not in tx_mac. Each clock must reach a third above its target.
MAC_PORT_TIMING := $(MAC_BUILD)/port_timing
MAC_PORT_FLOORS := clk125=167 rgmii_rxc=167 core_clk=100

mac-port-timing:
	rm -rf $(MAC_PORT_TIMING) && mkdir -p $(MAC_PORT_TIMING)
	cd /tmp && yosys -q -l $(CURDIR)/$(MAC_PORT_TIMING)/yosys.log \
	  -p 'read_slang -D SYNTHESIS $(CURDIR)/syn/ecp5_cells.sv $(addprefix $(CURDIR)/,$(MAC_RTL) tests/cases/mac/mac_timing_top.sv) --top mac_timing_top' \
	  -p 'synth_ecp5 -top mac_timing_top -abc9 -json $(CURDIR)/$(MAC_PORT_TIMING)/harness.json' \
	  -p 'tee -q -o $(CURDIR)/$(MAC_PORT_TIMING)/stat.txt stat'
	timeout 1800 nextpnr-ecp5 --85k --package CABGA554 --speed 7 --threads 2 --seed 1 \
	  --json $(MAC_PORT_TIMING)/harness.json --lpf tests/cases/mac/mac_timing.lpf \
	  --report $(MAC_PORT_TIMING)/report.json --log $(MAC_PORT_TIMING)/nextpnr.log > /dev/null
	python3 -c 'import json, sys; floors = dict(f.split("=") for f in sys.argv[2:]); \
	  fmax = {k: v["achieved"] for k, v in json.load(open(sys.argv[1]))["fmax"].items()}; \
	  seen = {c: [v for k, v in fmax.items() if "$$%s$$" % c in k] for c in floors}; \
	  [print("mac-port-timing: %s %.1f MHz (floor %s)" % (c, v[0], floors[c])) for c, v in seen.items() if len(v) == 1]; \
	  low = [c for c, v in seen.items() if len(v) != 1 or v[0] < float(floors[c])]; \
	  sys.exit("mac-port-timing: below floor or not reported: " + " ".join(low) if low else 0)' \
	  $(MAC_PORT_TIMING)/report.json $(MAC_PORT_FLOORS)
