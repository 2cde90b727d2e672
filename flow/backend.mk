CTS := $(FLOW)/cts
ROUTE := $(FLOW)/route
FINISH := $(FLOW)/finish
ECO := $(FLOW)/eco
VIEWS := $(FLOW)/views
BACKEND_SCRIPTS := flow/corners.tcl flow/density.tcl flow/test_controls.tcl $(LAYOUT_HOOKS) constraints/cdec_func.sdc

# The clock tree starts from the stitched scan chains where that stage is
# part of the flow, else from the placement.
ifdef STITCH
CTS_INPUT := $(STITCH)/cdec.odb
CTS_AFTER := $(STITCH)/cdec.def
else
CTS_INPUT := $(FLOW)/place/cdec.odb
CTS_AFTER := $(FLOW)/place/cdec.def
endif

.PHONY: cts route eco finish gds views signoff release picture-routed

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
	$(call stamp, $(CTS)/cdec.odb $(BACKEND_SCRIPTS) flow/route.tcl flow/macro_read_clocks.tcl scripts/read_capture.tcl)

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
# The parasitics come from OpenROAD's extraction of the final DEF, as in
# sign-off, since the router's own extraction of the same layout reads up
# to 0.13 ns more setup and 0.05 ns more hold slack. The constraints are
# written back by OpenROAD too, whose sign-off procedures pick the same
# reference registers as sign-off. Each timing view gets a session of its
# own, because with several corners loaded the fast view takes the slow
# delays, and an SDC without the driving cells, which would count into
# every arc.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEWS_IN := $(FLOW)/views_in
VIEW_RUNS := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode):,$(VIEW_CORNERS)))
VIEW_SCRIPTS := flow/extract.tcl flow/views_sdc.tcl flow/views.tcl flow/slew_repair.tcl

$(VIEWS_IN)/cdec_%.sdc: constraints/cdec_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/built: $(FINISH)/cdec.gds $(VIEW_SCRIPTS) $(foreach mode,$(VIEW_MODES),$(VIEWS_IN)/cdec_$(mode).sdc constraints/cdec_$(mode).sdc)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  THREADS=4 VIEW_CORNER=$$corner openroad -exit -no_init -no_splash flow/extract.tcl > $(VIEWS_IN)/log_extract_$$corner.txt 2>&1 & \
	done; \
	for corner in $(VIEW_CORNERS); do wait -n || status=1; done; \
	for mode in $(VIEW_MODES); do \
	  VIEW_MODE=$$mode openroad -exit -no_init -no_splash flow/views_sdc.tcl > $(VIEWS_IN)/log_sdc_$$mode.txt 2>&1 & \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    THREADS=4 VIEW_CORNER=$$corner VIEW_MODE=$$mode $(run_backend) flow/views.tcl > $(VIEWS_IN)/log_$${mode}_$$corner.txt 2>&1 || exit 1; \
	  done & \
	done; \
	for job in $(VIEW_MODES) $(VIEW_CORNERS); do wait -n || status=1; done; \
	if [ $$status != 0 ]; then tail -n 5 $(VIEWS_IN)/log_*.txt; fi; \
	exit $$status
	! grep -E '$(backend_log_errors)' $(VIEWS_IN)/log_*.txt
	cp $(FINISH)/cdec.gds $(FINISH)/cdec.v $(FINISH)/cdec.def $(VIEWS)/
	touch $@

# CLOCK AND CAPTURE-SKEW REPORTS
# The final database's reports at ss and ff go with the views.
$(VIEWS)/done: $(VIEWS)/built scripts/views_check.tcl
	$(MAKE) clock-report capture-skew CLOCK_STAGE=finish
	cp build/clocks/finish/clock_report_slow.txt build/clocks/finish/clock_report_fast.txt \
	  build/clocks/finish/capture_skew_slow.rst build/clocks/finish/capture_skew_fast.rst $(VIEWS)/
	$(MAKE) views-check
	ls $(VIEWS)
	touch $@

# STANDALONE VIEWS
# The timer reads only the views folder and the kit's cell and SRAM
# libraries, and reports the worst setup and hold of each mode and corner.
# It judges no slack, and fails on a missing file, a command error or a
# warning, such as a constraint that matches nothing.
VIEWS_CHECK_DIR ?= $(VIEWS)
VIEWS_CHECK_OUT := build/views_check

.PHONY: views-check

views-check:
	rm -rf $(VIEWS_CHECK_OUT) && mkdir -p $(VIEWS_CHECK_OUT)
	status=0; \
	for run in $(VIEW_RUNS); do \
	  VIEWS_DIR=$(VIEWS_CHECK_DIR) VIEW_MODE=$${run%%:*} VIEW_CORNER=$${run#*:} SRAM_KIT_LIB=$(SRAM_KIT_LIB) \
	    sta -no_splash -no_init -threads 2 -exit scripts/views_check.tcl > $(VIEWS_CHECK_OUT)/$${run/:/_}.log 2>&1 & \
	done; \
	for run in $(VIEW_RUNS); do wait -n || status=1; done; \
	for run in $(VIEW_RUNS); do \
	  grep -h '^VIEWS ' $(VIEWS_CHECK_OUT)/$${run/:/_}.log >> $(VIEWS_CHECK_OUT)/summary.txt || \
	    { echo "$$run: no figures" >> $(VIEWS_CHECK_OUT)/summary.txt; tail -5 $(VIEWS_CHECK_OUT)/$${run/:/_}.log; status=1; }; \
	done; \
	cat $(VIEWS_CHECK_OUT)/summary.txt; \
	if grep -H '^Warning' $(VIEWS_CHECK_OUT)/*.log; then status=1; fi; \
	exit $$status

# ROUTED PICTURE
picture-routed: $(FINISH)/cdec.png

$(FINISH)/cdec.png: $(FINISH)/cdec.gds flow/picture_routed.tcl scripts/halve_png.py
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_routed.tcl > $(FINISH)/picture.log 2>&1 || { tail $(FINISH)/picture.log; false; }
	python3 scripts/halve_png.py $(FINISH)/cdec_full.png $@

# SIGN-OFF
# One whole run at a time, since it loads every core. The project's own
# checks run after it on the final database, and every one of them runs
# even after a failure.
SIGNOFF_ARGS ?=

signoff: $(FINISH)/cdec.gds
	status=0; \
	$(MAKE) check-power-sources || status=1; \
	signoff run signoff/cdec.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/cdec || status=1; \
	$(MAKE) -k clock-report capture-skew CLOCK_STAGE=finish || status=1; \
	$(MAKE) -k scan-sim xprop-sim SCAN_STAGE=finish || status=1; \
	$(MAKE) -k check-floorplan FLOORPLAN_STAGE=finish || status=1; \
	$(MAKE) -k grid-current signal-current || status=1; \
	$(MAKE) -k unit-sim case-sim || status=1; \
	exit $$status

# RELEASE
# The sign-off run with the release bars, the drop with 4 mW on every
# macro, then the views with their standalone check and the worst paths of
# each class, from a clean checkout.
release:
	status=0; \
	$(MAKE) signoff SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) ir-macros || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) worst-paths || status=1; \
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
