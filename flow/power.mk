# POWER ESTIMATE BEFORE ROUTING
# The workload runs on the netlist after the clock tree, and the power is
# added up with placement parasitics, so that a change is judged before it
# is routed. The activity file holds every net of the block.
ESTIMATE := build/power/estimate
ESTIMATE_MODELS := $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v tb/sram_model.sv

.PHONY: power-estimate ir-macros

power-estimate: $(ESTIMATE)/groups.txt

$(ESTIMATE)/activity.saif: $(CTS)/cdec.odb tb/cdec_tb.sv tb/cdec_tb_lane.sv tb/sram_model.sv
	@mkdir -p $(@D)
	$(run_activity_sim) --top cdec_tb -Itb $(ESTIMATE_MODELS) $(CTS)/cdec.v tb/cdec_tb_lane.sv tb/cdec_tb.sv \
	  +test=workload +period_ns=12.207 --activity $@.part --activity-scope cdec_tb.dut > $(@D)/sim.log 2>&1 || { tail -5 $(@D)/sim.log; false; }
	grep -q '^BENCH PASS' $(@D)/sim.log
	mv $@.part $@

$(ESTIMATE)/groups.txt: $(ESTIMATE)/activity.saif scripts/power_estimate.tcl scripts/power_groups.py
	ESTIMATE_DEF=$(CTS)/cdec.def ESTIMATE_SAIF=$< ESTIMATE_OUT=$(ESTIMATE)/instances.tsv \
	  openroad -no_splash -exit scripts/power_estimate.tcl > $(ESTIMATE)/log.txt 2>&1 || { tail -5 $(ESTIMATE)/log.txt; false; }
	grep '^activity' $(ESTIMATE)/log.txt
	python3 scripts/power_groups.py $(ESTIMATE)/instances.tsv > $@
	cat $@

# DROP AT THE SPECIFIED MACRO POWER
# The specification takes 4 mW for each active SRAM macro. With gated
# clocks the workload charges them less, so the drop is also run with 4 mW
# added to every macro at once, in a configuration of its own.
ir-macros: $(FINISH)/cdec.gds
	signoff run signoff/cdec-ir.toml -j $(THREADS) --only ir --out build/signoff/ir-macros
