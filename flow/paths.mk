# WORST PATHS OF THE FINAL LAYOUT
# The sessions read the final DEF and the sign-off run's parasitics as they
# stand, so the target has no prerequisites and never rebuilds the layout.
# A session that fails leaves no table behind.
PATHS_OUT := build/paths
PATHS_SESSIONS := func:ss_100C_1v60 func:ff_n40C_1v95 shift:ss_100C_1v60 shift:ff_n40C_1v95

.PHONY: worst-paths

worst-paths:
	@mkdir -p $(PATHS_OUT)
	rm -f $(PATHS_OUT)/*_*.rpt $(PATHS_OUT)/*_*.tsv $(PATHS_OUT)/*_*.sdc $(PATHS_OUT)/*_*.log
	status=0; \
	for session in $(PATHS_SESSIONS); do \
	  mode=$${session%%:*}; corner=$${session##*:}; run=$(PATHS_OUT)/$${mode}_$$corner; \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_OUT=$(PATHS_OUT) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  SRAM_LEF=$(SRAM_LEF) SRAM_KIT_LIB=$(SRAM_KIT_LIB) \
	  openroad -exit -no_init scripts/worst_paths.tcl > $$run.log 2>&1 || \
	  { status=1; rm -f $$run.tsv; echo "$$mode $$corner: failed"; tail -5 $$run.log; }; \
	done; \
	for table in $(PATHS_OUT)/*_*.tsv; do [ -s $$table ] && cut -f1-6 $$table | column -t -s $$'\t'; done; \
	exit $$status
