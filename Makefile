include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/config.mk

FLOW := build/flow
SRAM_LIB := $(FLOW)/sram/$(SRAM).lib
SRAM_LEF := $(FLOW)/sram/$(SRAM).lef

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_PARAMS := $(if $(NUM_ACS),NUM_ACS=$(NUM_ACS))

LAYOUT_SCRIPTS := flow/setup.tcl flow/test_controls.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(LAYOUT_HOOKS)

.PHONY: synth floorplan place equivalence early check-floorplan check-power-sources picture ci FORCE
.DELETE_ON_ERROR:

synth: $(FLOW)/synth/cdec.v
floorplan: $(FLOW)/floorplan/cdec.odb
place: $(FLOW)/place/cdec.def

# CONTENT STAMPS
# A stage is redone when the content of its inputs or settings changes, not
# their dates. Each stamp is rewritten only when its digest changes.
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXX) && { echo '$(strip $(2))'; sha256sum $(1); } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SRAM VIEWS
# The flow reads copies of the SRAM views, with a slew limit that cells can
# meet and with antenna gate areas on the inputs.
$(FLOW)/sram/inputs.sha256: FORCE
	$(call stamp, $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) scripts/sram_views.sh)

$(SRAM_LIB) $(SRAM_LEF) &: $(FLOW)/sram/inputs.sha256
	scripts/sram_views.sh $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(SRAM_LIB) $(SRAM_LEF)

# SYNTHESIS
$(FLOW)/synth/inputs.sha256: FORCE | $(SRAM_LIB) $(SRAM_LEF)
	$(call stamp, $(RTL_FILES) constraints/cdec_func.sdc constraints/cdec_synth.sdc tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF), $(SYNTH_PARAMS) $(RTL_FILES) $(DONT_USE))

$(FLOW)/synth/cdec.v: $(FLOW)/synth/inputs.sha256
	rm -rf $(FLOW)/synth/stages
	SYNTH_TOP=cdec SYNTH_FILES="$(RTL_FILES)" SYNTH_PARAMS="$(SYNTH_PARAMS)" SYNTH_SDC=constraints/cdec_func.sdc SYNTH_EXTRA_SDC=constraints/cdec_synth.sdc \
	SYNTH_OUT=$(FLOW)/synth LIB_SLOW=$(LIB_SLOW) SRAM_LIB=$(SRAM_LIB) DONT_USE="$(DONT_USE)" \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	$(run_synthesis) > $(FLOW)/synth/log.txt 2>&1 || { tail -20 $(FLOW)/synth/log.txt; false; }
	$(synth_cell_total) $(FLOW)/synth/cells.txt

# FLOORPLAN, POWER GRID AND SCAN FLOPS
$(FLOW)/floorplan/inputs.sha256: FORCE | $(SRAM_LIB) $(SRAM_LEF) $(FLOW)/synth/cdec.v
	$(call stamp, $(FLOW)/synth/cdec.v $(LAYOUT_SCRIPTS) constraints/cdec_func.sdc $(SRAM_LIB) $(SRAM_LEF))

$(FLOW)/floorplan/cdec.odb: $(FLOW)/floorplan/inputs.sha256 $(FLOW)/synth/cdec.v
	$(run_layout) flow/floorplan.tcl > $(FLOW)/floorplan/log.txt 2>&1 || { tail -20 $(FLOW)/floorplan/log.txt; false; }
	! grep -E '$(layout_log_errors)' $(FLOW)/floorplan/log.txt

# PLACEMENT
$(FLOW)/place/inputs.sha256: FORCE | $(FLOW)/floorplan/cdec.odb
	$(call stamp, $(FLOW)/floorplan/cdec.odb flow/setup.tcl flow/test_controls.tcl $(LAYOUT_HOOKS) flow/place.tcl constraints/cdec_func.sdc)

$(FLOW)/place/cdec.def: $(FLOW)/place/inputs.sha256 $(FLOW)/floorplan/cdec.odb
	$(run_layout) flow/place.tcl > $(FLOW)/place/log.txt 2>&1 || { tail -20 $(FLOW)/place/log.txt; false; }
	! grep -E '$(layout_log_errors)' $(FLOW)/place/log.txt
	grep -A12 '^TIMING SUMMARY' $(FLOW)/place/reports/timing.txt

# LAYOUT PICTURE
picture: $(FLOW)/place/cdec.png

$(FLOW)/place/cdec.png: $(FLOW)/place/cdec.def flow/picture.tcl scripts/halve_png.py
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW)/place/picture.log 2>&1 || { tail $(FLOW)/place/picture.log; false; }
	python3 scripts/halve_png.py $(FLOW)/place/cdec_full.png $@

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
EQUIV := $(FLOW)/equivalence

equivalence: $(EQUIV)/passed

$(EQUIV)/inputs.sha256: FORCE | $(FLOW)/stitch/cdec.def
	$(call stamp, $(RTL_FILES) $(FLOW)/stitch/cdec_functional.v tools/equivalence.yaml)

$(EQUIV)/passed: $(EQUIV)/inputs.sha256 $(FLOW)/stitch/cdec.def
	rm -rf $(EQUIV)/in $@
	mkdir -p $(EQUIV)/in
	cp $(LIB_SLOW) $(EQUIV)/in/cells.lib
	cp $(SRAM_LIB) $(EQUIV)/in/sram.lib
	cp $(FLOW)/stitch/cdec_functional.v $(EQUIV)/in/cdec.v
	cp -r $(FLOW)/synth/stages $(EQUIV)/in/stages
	$(run_reference) $(foreach p,$(SYNTH_PARAMS),-G $(p)) -o $(EQUIV)/in/ref.v $(RTL_FILES) > $(EQUIV)/reference.log 2>&1 || { tail $(EQUIV)/reference.log; false; }
	sed 's/@THREADS@/$(THREADS)/' tools/equivalence.yaml > $(EQUIV)/job.yaml
	cd $$(realpath $(EQUIV)) && $(run_equivalence) job.yaml > run.log 2>&1 || { tail -20 run.log; false; }
	tail -3 $(EQUIV)/run.log
	touch $@

# SIGN-OFF CONSTRAINTS AND TAPS ON THE PLACED BLOCK
early: $(FLOW)/stitch/cdec.def
	signoff run signoff/cdec.toml -j $(THREADS) --early $(FLOW)/stitch/cdec.def --out build/signoff/early

# FLOORPLAN AND SCAN TARGETS
# CI holds the stitched placement to them, and make signoff the final
# layout (FLOORPLAN_STAGE=finish).
FLOORPLAN_STAGE ?= stitch

check-floorplan: $(FLOW)/$(FLOORPLAN_STAGE)/cdec.def
	python3 scripts/check_floorplan.py --def $< --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	  --floorplan flow/floorplan.tcl --pdn flow/pdn.tcl --place flow/place.tcl --rtl rtl/cdec.sv \
	  --stage $(if $(filter finish,$(FLOORPLAN_STAGE)),final,placed)

# SIGN-OFF POWER SOURCES
# The supply sources in the sign-off configuration are written by
# scripts/power_sources.py from the floorplan, and must still match it.
check-power-sources: $(FLOW)/floorplan/cdec.odb
	python3 scripts/power_sources.py --def $(FLOW)/floorplan/cdec.def > $(FLOW)/floorplan/power_sources.toml
	python3 -c 'import sys; sys.exit(open(sys.argv[1]).read() not in open(sys.argv[2]).read())' \
	  $(FLOW)/floorplan/power_sources.toml signoff/cdec.toml || \
	  { echo "signoff/cdec.toml: the power sources differ from build/flow/floorplan/power_sources.toml"; false; }

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the target fails if any did.
# The flow goes first, because the sign-off configuration names the SRAM LEF
# that it builds.
ci:
	status=0; \
	$(MAKE) place || status=1; \
	$(MAKE) stitch || status=1; \
	signoff run signoff/cdec.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/bench || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) early || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-power-sources || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xprop-sim || status=1; \
	$(MAKE) unit-sim || status=1; \
	$(MAKE) case-sim || status=1; \
	exit $$status

# SCAN CHAINS AND TEST-MODE SIMULATIONS
-include flow/scan.mk

# CLOCK TREE, ROUTING, GDS AND SIGN-OFF
-include flow/backend.mk

# CLOCK AND LANE CAPTURE REPORTS
-include flow/clocks.mk

# WORST PATHS OF THE FINAL LAYOUT
-include flow/paths.mk

# POWER ESTIMATE AND DROP AT THE MACRO POWER
-include flow/power.mk

# UNIT BENCHES
-include flow/units.mk
