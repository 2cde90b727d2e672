# CARRIER STORE UNIT
# UNIT_RTL and UNITS may point at a copy of the RTL and another build folder,
# which is how the bench is shown to fail on a changed design.
UNIT_RTL ?= rtl
UNITS ?= build/units
CARRIER_STORE_RTL := $(UNIT_RTL)/cdec_clock_gate.sv $(UNIT_RTL)/cdec_sram.sv $(UNIT_RTL)/cdec_carrier_store.sv
UNIT_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v tb/sram_model.sv

.PHONY: unit-sim

unit-sim: $(UNITS)/carrier_store/passed

$(UNITS)/carrier_store/passed: tests/units/carrier_store_tb.sv $(CARRIER_STORE_RTL) tb/sram_model.sv tools/units.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(run_unit_sim) --top carrier_store_tb $(UNIT_MODELS) $(CARRIER_STORE_RTL) tests/units/carrier_store_tb.sv \
	  > $(@D)/sim.log 2>&1 || { grep -iE -m20 'error|fatal|UNIT FAIL' $(@D)/sim.log; false; }
	! grep -iE 'error|fatal' $(@D)/sim.log
	grep '^UNIT PASS' $(@D)/sim.log
	touch $@

# CASES BEYOND THE SIGN-OFF'S RUNS
# The sign-off runs at most twelve bench cases, and the twelve of release 1.1
# fill them, so these four run on the RTL here and as the sign-off's extra
# bench. CASE_RTL may point at a copy of the RTL, to see them fail.
CASE_RTL ?= rtl
EXTRA_CASES := owed_fic owed_stall diag_core_reset owed_saturation
CASE_SOURCES := $(patsubst rtl/%,$(CASE_RTL)/%,$(RTL_FILES)) tb/cdec_tb_lane.sv tb/cdec_tb.sv

.PHONY: case-sim

case-sim: $(patsubst %,$(UNITS)/cases/%/passed,$(EXTRA_CASES))

$(UNITS)/cases/%/passed: tests/cases/%/schedule.hex $(CASE_SOURCES) tb/sram_model.sv tools/units.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(run_unit_sim) --top cdec_tb $(UNIT_MODELS) $(CASE_SOURCES) +test=$* > $(@D)/sim.log 2>&1 \
	  || { grep -iE -m20 'error|fatal|BENCH FAIL' $(@D)/sim.log; false; }
	! grep -E 'BENCH FAIL|\$$error|Error' $(@D)/sim.log
	grep -E '^BENCH (PASS|FAIL)' $(@D)/sim.log | tail -1 | grep -x 'BENCH PASS'
	touch $@
