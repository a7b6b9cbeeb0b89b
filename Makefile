# ACK-flood filter line card
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# abc inside yosys fails with a long TMPDIR
export TMPDIR := /tmp

# A fresh clone has no build directory. Results live under build/ keyed by the
# content of their inputs, so they survive and are reused across checkouts.
BUILD := build
$(shell mkdir -p $(BUILD))

# design sources
RTL_LISTS := rtl/lib/files.f rtl/mac/files.f rtl/lane/files.f rtl/flow/files.f \
             rtl/sram/files.f rtl/host/files.f rtl/top/files.f
RTL_FILES := rtl/pkg/ackf_pkg.sv $(foreach list,$(RTL_LISTS),$(shell cat $(list) 2>/dev/null))
PRIM_FILES := $(shell cat tb/prims/files.f 2>/dev/null)

# hash of files and text, for content-keyed stage directories
content_key = $(shell cat $(1) /dev/null 2>/dev/null | { cat; echo '$(2)'; } | sha256sum | cut -c1-16)

.PHONY: help
help:
	@echo "make ci         the checks CI runs, one line each and a closing count"
	@echo "make lint       verilator, yosys read_slang and iverilog on the whole design"
	@echo "make synth      yosys synthesis of ackf_top"
	@echo "make pack       nextpnr packing without placement"
	@echo "make pins       constraint file against the bank plan and the package database"
	@echo "make pnr        place and route on four seeds side by side"
	@echo "make bitstream  ecppack on the committed seed"
	@echo "make ooc        out-of-context timing of single units"
	@echo "make faults     plant the drawn faults in copies and check that each is caught"
	@echo "make results    copy the key figures of the last pnr into runs/"
	@echo "make release    every result from committed files"

include mk/top.mk
include $(filter-out mk/top.mk,$(sort $(wildcard mk/*.mk)))
