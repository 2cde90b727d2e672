CTS := $(FLOW)/cts
ROUTE := $(FLOW)/route
FINISH := $(FLOW)/finish
ECO := $(FLOW)/eco
VIEWS := $(FLOW)/views
BACKEND_SCRIPTS := flow/corners.tcl flow/test_controls.tcl $(LAYOUT_HOOKS) constraints/cdec_func.sdc

# The clock tree starts from the stitched scan chains where that stage is
# part of the flow, else from the placement.
ifdef STITCH
CTS_INPUT := $(STITCH)/cdec.odb
CTS_AFTER := $(STITCH)/cdec.def
else
CTS_INPUT := $(FLOW)/place/cdec.odb
CTS_AFTER := $(FLOW)/place/cdec.def
endif

.PHONY: cts route eco finish gds views signoff picture-routed

cts: $(CTS)/cdec.odb
route: $(ROUTE)/cdec.odb
eco: $(ECO)/cdec.odb
finish gds: $(FINISH)/cdec.gds
views: $(VIEWS)/done

# CLOCK TREES
$(CTS)/inputs.sha256: FORCE | $(CTS_AFTER)
	$(call stamp, $(CTS_INPUT) $(BACKEND_SCRIPTS) flow/cts.tcl)

$(CTS)/cdec.odb: $(CTS)/inputs.sha256 $(CTS_AFTER)
	CTS_INPUT=$(CTS_INPUT) $(run_backend) flow/cts.tcl > $(CTS)/log.txt 2>&1 || { tail -20 $(CTS)/log.txt; false; }
	! grep -E '$(backend_log_errors)' $(CTS)/log.txt
	grep -E '^(clk_cfg|capture) round' $(CTS)/log.txt | tail -2
	head -12 $(CTS)/reports/timing.txt

# ROUTING
$(ROUTE)/inputs.sha256: FORCE | $(CTS)/cdec.odb
	$(call stamp, $(CTS)/cdec.odb $(BACKEND_SCRIPTS) flow/route.tcl)

$(ROUTE)/cdec.odb: $(ROUTE)/inputs.sha256 $(CTS)/cdec.odb
	$(run_backend) flow/route.tcl > $(ROUTE)/log.txt 2>&1 || { tail -20 $(ROUTE)/log.txt; false; }
	! grep -E '$(backend_log_errors)' $(ROUTE)/log.txt
	head -4 $(ROUTE)/reports/timing_ss.txt $(ROUTE)/reports/timing_ff.txt

# SHIFT-MODE ECO
$(ECO)/inputs.sha256: FORCE | $(ROUTE)/cdec.odb
	$(call stamp, $(ROUTE)/cdec.odb $(BACKEND_SCRIPTS) constraints/cdec_shift.sdc flow/eco.tcl flow/eco_limits.tcl flow/eco_hold.tcl flow/slew_repair.tcl)

$(ECO)/cdec.odb: $(ECO)/inputs.sha256 $(ROUTE)/cdec.odb
	$(run_backend) flow/eco.tcl > $(ECO)/log.txt 2>&1 || { tail -20 $(ECO)/log.txt; false; }
	! grep -E '$(backend_log_errors)' $(ECO)/log.txt
	$(run_backend) flow/eco_limits.tcl > $(ECO)/limits_log.txt 2>&1 || { tail -20 $(ECO)/limits_log.txt; false; }
	! grep -E '$(backend_log_errors)' $(ECO)/limits_log.txt
	grep '^round' $(ECO)/reports/slew_repair.txt
	$(run_backend) flow/eco_hold.tcl > $(ECO)/hold_log.txt 2>&1 || { tail -20 $(ECO)/hold_log.txt; false; }
	! grep -E '$(backend_log_errors)' $(ECO)/hold_log.txt
	head -3 $(ECO)/reports/timing_shift_ff.txt $(ECO)/reports/timing_shift_final_ff.txt

# FINAL DATABASE AND GDS
# The GDS is merged with KLayout from the final DEF and the cell and SRAM
# layouts of the PDK.
$(FINISH)/inputs.sha256: FORCE | $(ECO)/cdec.odb
	$(call stamp, $(ECO)/cdec.odb $(BACKEND_SCRIPTS) flow/finish.tcl flow/gds.py)

$(FINISH)/cdec.gds: $(FINISH)/inputs.sha256 $(ECO)/cdec.odb
	$(run_backend) flow/finish.tcl > $(FINISH)/log.txt 2>&1 || { tail -20 $(FINISH)/log.txt; false; }
	! grep -E '$(backend_log_errors)' $(FINISH)/log.txt
	head -3 $(FINISH)/reports/timing_ss.txt $(FINISH)/reports/timing_ff.txt
	$(PYTHON_EXE) flow/gds.py $(FINISH)/cdec.def $(FINISH)/partial.gds > $(FINISH)/gds.log 2>&1 || { tail $(FINISH)/gds.log; false; }
	mv $(FINISH)/partial.gds $@
	tail -1 $(FINISH)/gds.log

# HAND-OFF VIEWS
# Each corner's timing view and parasitics come from a session of their own,
# because with several corners loaded the fast view takes the slow delays.
# The views' SDC leaves out the driving cells, which name the slow library.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

$(VIEWS)/cdec_views.sdc: constraints/cdec_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/done: $(FINISH)/cdec.gds $(VIEWS)/cdec_views.sdc flow/views.tcl constraints/cdec_func.sdc constraints/cdec_shift.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(run_backend) flow/views.tcl > $(VIEWS)/log_$$corner.txt 2>&1 || { tail -20 $(VIEWS)/log_$$corner.txt; exit 1; }; \
	done
	cp $(FINISH)/cdec.gds $(FINISH)/cdec.v $(FINISH)/cdec.def constraints/cdec_func.sdc constraints/cdec_shift.sdc $(VIEWS)/
	ls $(VIEWS)
	touch $@

# ROUTED PICTURE
picture-routed: $(FINISH)/cdec.png

$(FINISH)/cdec.png: $(FINISH)/cdec.gds flow/picture_routed.tcl scripts/halve_png.py
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_routed.tcl > $(FINISH)/picture.log 2>&1 || { tail $(FINISH)/picture.log; false; }
	python3 scripts/halve_png.py $(FINISH)/cdec_full.png $@

# SIGN-OFF
# One whole run at a time: it takes most of an hour and up to 30 GB. The
# project's own checks run after it on the final database, and every one of
# them runs even after a failure.
signoff: $(FINISH)/cdec.gds
	status=0; \
	$(MAKE) check-power-sources || status=1; \
	signoff run signoff/cdec.toml -j $(THREADS) --out build/signoff/cdec || status=1; \
	$(MAKE) -k clock-report capture-skew CLOCK_STAGE=finish || status=1; \
	$(MAKE) -k scan-sim xprop-sim SCAN_STAGE=finish || status=1; \
	$(MAKE) -k check-floorplan FLOORPLAN_STAGE=finish || status=1; \
	$(MAKE) -k grid-current signal-current || status=1; \
	exit $$status

# SUPPLY CURRENT DENSITY
# The drop analysis of the sign-off run leaves the current of every segment
# and via of the grid, which are held to the technology LEF's limits.
IR_OUT := build/signoff/cdec/ir

.PHONY: grid-current

grid-current:
	@mkdir -p build/power
	python3 scripts/grid_current.py --def $(FINISH)/cdec.def --tech-lef $(TECH_LEF) --macro-lef $(SRAM_LEF) \
	  --current vccd1=$(IR_OUT)/vccd1.current.csv --current vssd1=$(IR_OUT)/vssd1.current.csv \
	  --report build/power/grid_current.txt

# SIGNAL CURRENT DENSITY
# Every signal and clock net of the final database, timed with the fast
# corner's cells on each of the sign-off run's two extractions, is held to
# the technology LEF's limits by an upper bound of its current.
PARASITICS_OUT := build/signoff/cdec/parasitics
SIGNAL_OUT := build/power/signal
FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

.PHONY: signal-current

signal-current:
	@mkdir -p $(SIGNAL_OUT)
	for rc in min:ff_n40C_1v95 max:ss_100C_1v60; do \
	  SIGNAL_DESIGN=$(FINISH)/cdec.odb SIGNAL_SPEF=$(PARASITICS_OUT)/$${rc#*:}.spef SIGNAL_TABLE=$(SIGNAL_OUT)/nets_$${rc%%:*}_rc.txt \
	  $(run_layout) scripts/signal_current.tcl > $(SIGNAL_OUT)/log_$${rc%%:*}_rc.txt 2>&1 || { tail -5 $(SIGNAL_OUT)/log_$${rc%%:*}_rc.txt; exit 1; }; \
	done
	python3 scripts/signal_current.py --tech-lef $(TECH_LEF) --liberty $(FAST_LIB) \
	  --table "min RC=$(SIGNAL_OUT)/nets_min_rc.txt" --table "max RC=$(SIGNAL_OUT)/nets_max_rc.txt" \
	  --report build/power/signal_current.txt
