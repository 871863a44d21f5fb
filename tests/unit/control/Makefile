ROOT := ../../..
BUILD := $(ROOT)/build/control
TESTS := registers commands hclk_reset core_reset first_access minimum_resets status
SLOW_TESTS := slow_registers slow_commands slow_status
SEED ?= 1

SOURCES := ../sg13g2_slgcp_1.sv \
	$(ROOT)/rtl/clock_gate.sv \
	$(ROOT)/rtl/sync_2ff.sv \
	$(ROOT)/rtl/reset_sync.sv \
	$(ROOT)/rtl/ahb_regs.sv \
	$(ROOT)/rtl/cfg_sync.sv \
	control_tb.sv

RUN := $(BUILD)/Vcontrol_tb +seed=$(SEED) +verilator+rand+reset+2 +verilator+seed+$(SEED)

.PHONY: all build $(TESTS) $(SLOW_TESTS)

all: $(TESTS) $(SLOW_TESTS)

build: $(BUILD)/Vcontrol_tb

$(BUILD)/Vcontrol_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --x-assign unique --x-initial unique \
		--top-module control_tb --Mdir $(BUILD) -o Vcontrol_tb $(SOURCES) > $(BUILD)/build.log 2>&1

$(TESTS): $(BUILD)/Vcontrol_tb
	$(RUN) +test=$@ > $(BUILD)/$@.log
	grep -E "^(test|BENCH)" $(BUILD)/$@.log
	grep -q "^BENCH PASS" $(BUILD)/$@.log

# a core clock slower than hclk exposes a handshake that leans on the clock ratio
$(SLOW_TESTS): $(BUILD)/Vcontrol_tb
	$(RUN) +test=$(@:slow_%=%) +core_period=23.1 > $(BUILD)/$@.log
	grep -E "^(test|BENCH)" $(BUILD)/$@.log
	grep -q "^BENCH PASS" $(BUILD)/$@.log
