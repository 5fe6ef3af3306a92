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
                 $(RTL)/survivor_memory.sv $(RTL)/traceback.sv $(RTL)/ring_set.sv

# Kit models raise style warnings of their own, so warnings do not stop the build.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-SPECIFYIGN -Wno-MULTIDRIVEN --assert -j 2

TESTS := mbist spi tap datapath clock_gate snapshot

clock_gate_FILES := $(RTL)/lib/clock_gate.sv
snapshot_FILES := $(LIB) $(RTL)/mem/mem_2p_256x32.sv $(RTL)/mbist_collar.sv $(RTL)/clock_reset.sv $(RTL)/reg_file.sv \
                  $(RTL)/equalizer.sv $(RTL)/eq_antenna.sv $(RTL)/eq_mac.sv $(RTL)/tap_store.sv $(RTL)/lms_error.sv \
                  $(RTL)/combiner.sv

.PHONY: all $(TESTS) frame_control equalizer trellis clock_gate_race clock_gate_sim clock_gate_sim_race
all: $(TESTS) frame_control equalizer trellis clock_gate_race

# Vector benches read their cases from the project root
frame_control_CASES := acquire fades resets slips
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

# CLOCK GATE RACE
# The same bench on a gate whose output moves with the registers must fail on its first load.
RACE_MESSAGE := gated register took

clock_gate_race: clock_gate_tb.sv racing_clock_gate.sv
	mkdir -p $(BUILD)/clock_gate_race
	verilator $(VERILATOR_FLAGS) --Mdir $(BUILD)/clock_gate_race --top-module clock_gate_tb -o Vclock_gate_tb $^
	! $(BUILD)/clock_gate_race/Vclock_gate_tb > $(BUILD)/clock_gate_race/run.log 2>&1
	grep -q '$(RACE_MESSAGE)' $(BUILD)/clock_gate_race/run.log

# The simulator runs the kit's own model of the gate cell.
clock_gate_sim:
	$(ROOT)/tools/sim/run.sh $(BUILD)/clock_gate_sim/run.log 120 clock_gate_tb clock_gate_tb.sv $(clock_gate_FILES)

clock_gate_sim_race:
	! $(ROOT)/tools/sim/run.sh $(BUILD)/clock_gate_sim_race/run.log 120 clock_gate_tb clock_gate_tb.sv racing_clock_gate.sv
	grep -q '$(RACE_MESSAGE)' $(BUILD)/clock_gate_sim_race/run.log
