RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL_MODELS := $(sort $(wildcard tests/models/*.v))
RTL_SLICE_SOURCES := $(filter rtl/tcu_slice% rtl/tcu_merge.sv rtl/tcu_pair_queue.sv rtl/tcu_mac.sv rtl/tcu_row_update.sv rtl/tcu_sram_%.sv rtl/tcu_clock_gate.sv,$(RTL_SOURCES))
RTL_KIT_MODELS := tests/models/fakeram_256x128.v tests/models/fakeram7_256x32.v tests/models/ICGx1_ASAP7_75t_L.v
RTL_BUILD := build/rtl_slice
RTL_MULTIPLIERS ?= 32

.PHONY: lint synth-count

lint:
	verilator --lint-only -Wall --top-module tcu_slice $(RTL_SLICE_SOURCES) $(RTL_MODELS)
	if [ -f rtl/tcu.sv ]; then verilator --lint-only -Wall --top-module tcu $(RTL_SOURCES) $(RTL_MODELS); fi

synth-count: $(RTL_BUILD)/synth_count_$(RTL_MULTIPLIERS).txt

$(RTL_BUILD)/synth_count_$(RTL_MULTIPLIERS).txt: $(RTL_SLICE_SOURCES) $(RTL_KIT_MODELS) mk/rtl.mk
	mkdir -p $(RTL_BUILD)
	yosys -q -l $(RTL_BUILD)/synth_count_$(RTL_MULTIPLIERS).log -p "read_verilog -sv -lib $(RTL_KIT_MODELS); read_slang -G MULTIPLIERS=$(RTL_MULTIPLIERS) --top tcu_slice $(RTL_SLICE_SOURCES); synth -top tcu_slice -flatten; tee -o $@.tmp stat"
	mv $@.tmp $@
	grep -E "cells$$" $@
