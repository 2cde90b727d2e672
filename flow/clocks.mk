# CLOCK TREE AND LANE CAPTURE TARGETS
CLOCK_STAGE ?= route
CLOCK_DESIGN ?= $(FLOW)/$(CLOCK_STAGE)/cdec.odb
CLOCK_SPEF ?=
CLOCK_OUT := build/clocks/$(CLOCK_STAGE)
CLOCK_CORNERS := slow fast

.PHONY: clock-report capture-skew

define clock_run
	@mkdir -p $(CLOCK_OUT)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_DESIGN=$(CLOCK_DESIGN) CLOCK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_REPORT=$(CLOCK_OUT)/$(1)_$$corner.$(2) \
	  $(run_layout) scripts/$(1).tcl > $(CLOCK_OUT)/$(1)_$$corner.log 2>&1 & \
	done; \
	for corner in $(CLOCK_CORNERS); do wait -n || status=1; done; \
	for corner in $(CLOCK_CORNERS); do \
	  if [ -s $(CLOCK_OUT)/$(1)_$$corner.$(2) ]; then grep -E '^(- )?(PASS|FAIL)' $(CLOCK_OUT)/$(1)_$$corner.$(2); \
	  else echo "$(1) $$corner: no report"; tail -5 $(CLOCK_OUT)/$(1)_$$corner.log; fi; \
	done; \
	exit $$status
endef

clock-report:
	rm -f $(CLOCK_OUT)/clock_report_*.txt
	$(call clock_run,clock_report,txt)

capture-skew:
	rm -f $(CLOCK_OUT)/capture_skew_*.rst
	$(call clock_run,capture_skew,rst)
