# MAC and clock-crossing library: lint and unit tests

MAC_BUILD := build/mac
MAC_LIB   := $(shell cat rtl/lib/files.f)
MAC_TESTS := tests/unit/mac

.PHONY: mac-lint mac-test mac-test-fifo

mac-lint:
	verilator --lint-only -Wall rtl/lib/reset_sync.sv
	verilator --lint-only -Wall rtl/lib/sync_bits.sv
	verilator --lint-only -Wall rtl/lib/reset_sync.sv rtl/lib/async_fifo.sv
	iverilog -g2012 -o /dev/null $(MAC_LIB)
	TMPDIR=/tmp yosys -q -p 'read_slang $(MAC_LIB) --top async_fifo'

# A run passes only if it prints its PASS line, so a crash or a timeout fails.
mac-test: mac-test-fifo

mac-test-fifo:
	mkdir -p $(MAC_BUILD)
	iverilog -g2012 -o $(MAC_BUILD)/tb_fifo_small.vvp $(MAC_LIB) $(MAC_TESTS)/tb_async_fifo.sv
	timeout 600 vvp -n $(MAC_BUILD)/tb_fifo_small.vvp > $(MAC_BUILD)/tb_fifo_small.log
	grep -q '^PASS tb_async_fifo' $(MAC_BUILD)/tb_fifo_small.log
	iverilog -g2012 -P tb_async_fifo.DEPTH_LOG2=10 -P tb_async_fifo.WR_PERIOD=12.1 \
	  -P tb_async_fifo.RD_PERIOD=6.7 -P tb_async_fifo.SEED=7 \
	  -o $(MAC_BUILD)/tb_fifo_deep.vvp $(MAC_LIB) $(MAC_TESTS)/tb_async_fifo.sv
	timeout 600 vvp -n $(MAC_BUILD)/tb_fifo_deep.vvp > $(MAC_BUILD)/tb_fifo_deep.log
	grep -q '^PASS tb_async_fifo' $(MAC_BUILD)/tb_fifo_deep.log
