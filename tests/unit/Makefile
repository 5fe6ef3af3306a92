ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit
RTL   := $(ROOT)/rtl

STDCELL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

KIT_MODELS := $(STDCELL)/sg13g2_stdcell.v $(STDCELL)/sg13g2_udp.v \
              $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

LIB := $(wildcard $(RTL)/lib/*.sv)

mbist_FILES := $(LIB) $(RTL)/mem/mem_1p_256x32.sv $(RTL)/mem/mem_2p_256x32.sv $(RTL)/mbist_collar.sv \
               $(RTL)/mbist_ctrl.sv $(RTL)/clock_reset.sv $(RTL)/adc_capture.sv $(RTL)/sample_buffer.sv
spi_FILES   := $(LIB) $(RTL)/spi_slave.sv $(RTL)/reg_file.sv
tap_FILES   := $(LIB) $(RTL)/tap_ctrl.sv $(RTL)/tap_regs.sv
datapath_FILES := $(LIB) $(RTL)/mem/mem_2p_256x32.sv $(RTL)/mbist_collar.sv $(RTL)/clock_reset.sv \
                  $(RTL)/adc_capture.sv $(RTL)/sample_buffer.sv $(RTL)/output_port.sv
frame_control_FILES := $(LIB) $(RTL)/mem/mem_1p_256x32.sv $(RTL)/mbist_collar.sv $(RTL)/frame_control.sv \
                       $(RTL)/slot_sequencer.sv $(RTL)/pilot_search.sv $(RTL)/pilot_store.sv $(RTL)/pilot_reference.sv
equalizer_FILES := $(LIB) $(RTL)/mem/mem_2p_256x32.sv $(RTL)/mbist_collar.sv $(RTL)/equalizer.sv \
                   $(RTL)/eq_antenna.sv $(RTL)/eq_mac.sv $(RTL)/tap_store.sv $(RTL)/lms_error.sv $(RTL)/combiner.sv
trellis_FILES := $(LIB) $(RTL)/mem/mem_1p_256x32.sv $(RTL)/mbist_collar.sv $(RTL)/trellis.sv \
                 $(RTL)/branch_metric.sv $(RTL)/acs_unit.sv $(RTL)/path_metrics.sv $(RTL)/survivor_tail.sv \
                 $(RTL)/survivor_memory.sv $(RTL)/traceback.sv

# Kit models raise style warnings of their own, so warnings do not stop the build.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --assert -j 2

TESTS := mbist spi tap datapath

.PHONY: all $(TESTS) frame_control equalizer trellis
all: $(TESTS) frame_control equalizer trellis

# Vector benches read their cases from the project root
frame_control_CASES := acquire fades resets
equalizer_CASES := nominal saturate fine
trellis_CASES := clean noisy slip

frame_control equalizer trellis: %: %_tb.sv $(RTL)
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$* --top-module $*_tb -o V$*_tb $< $($*_FILES) $(KIT_MODELS)
	cd $(ROOT) && for name in $($*_CASES); do $(BUILD)/$*/V$*_tb +case=$$name || exit 1; done

$(TESTS): %: $(BUILD)/%/V%_tb
	$(BUILD)/$@/V$@_tb

$(BUILD)/%/V%_tb: %_tb.sv $(RTL)
	mkdir -p $(BUILD)/$*
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/$* --top-module $*_tb -o V$*_tb $< $($*_FILES) $(KIT_MODELS)
