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
