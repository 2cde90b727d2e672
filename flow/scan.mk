STITCH := $(FLOW)/stitch

# CI simulates the stitched netlist, and make signoff the final one
# (SCAN_STAGE=finish), because the tree, the hold buffers and the ECOs
# change the scan paths after stitching.
SCAN_STAGE ?= stitch
SCAN_NETLIST := $(FLOW)/$(SCAN_STAGE)/cdec.v
SCAN_AFTER := $(FLOW)/$(SCAN_STAGE)/cdec.def
SCAN := build/scan/$(SCAN_STAGE)
GATE_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(KIT)/sky130_sram_macros/verilog/$(SRAM).v

.PHONY: stitch scan-sim xprop-sim

stitch: $(STITCH)/cdec.def

# STITCHING
$(STITCH)/inputs.sha256: FORCE | $(FLOW)/place/cdec.def
	$(call stamp, $(FLOW)/place/cdec.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/stitch.tcl scripts/scan_chains.py constraints/cdec_func.sdc)

$(STITCH)/cdec.def: $(STITCH)/inputs.sha256 $(FLOW)/place/cdec.def
	$(run_layout) flow/stitch.tcl > $(STITCH)/log.txt 2>&1 || { tail -20 $(STITCH)/log.txt; false; }
	! grep -E '$(layout_log_errors)' $(STITCH)/log.txt
	grep -E '^stitch:|^chain|^[0-7] ' $(STITCH)/log.txt

# SCAN SHIFT SIMULATION
scan-sim: $(SCAN)/shift/passed

$(SCAN)/shift/passed: $(SCAN_AFTER) scripts/scan_sim.py tb/scan/scan_shift_tb.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	python3 scripts/scan_sim.py --chains $(STITCH)/chains.txt --flops $(STITCH)/flops.txt --out $(@D)/delays.f
	$(run_gate_sim) --top scan_shift_tb $(GATE_MODELS) $(SCAN_NETLIST) tb/scan/scan_shift_tb.sv -f $(@D)/delays.f \
	  > $(@D)/sim.log 2>&1 || { grep -E '$(gate_sim_errors)' $(@D)/sim.log | head -20; false; }
	grep -E '^chain [0-7]:' $(@D)/sim.log
	grep -q '^SCAN SHIFT PASSED' $(@D)/sim.log
	touch $@

# FOUR-STATE SIMULATION
xprop-sim: $(SCAN)/xprop/passed

$(SCAN)/xprop/passed: $(SCAN_AFTER) tb/scan/xprop_tb.sv
	rm -rf $(@D)
	mkdir -p $(@D)
	$(run_gate_sim) --top xprop_tb $(GATE_MODELS) $(SCAN_NETLIST) tb/scan/xprop_tb.sv \
	  > $(@D)/sim.log 2>&1 || { grep -E '$(gate_sim_errors)' $(@D)/sim.log | head -20; false; }
	grep -E 'edges checked' $(@D)/sim.log
	grep -q '^FOUR-STATE CHECK PASSED' $(@D)/sim.log
	touch $@
