# TOOLS
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

TOOL_VERSIONS = $(shell gatesyn --version; laypnr -version; poppy --version; eqcheck --version)

# SYNTHESIS
run_synthesis = gatesyn tools/synth.tcl
synth_cell_total = grep -m1 ' cells$$'

# LAYOUT
# The router returns 0 after a warning, so the log is searched for the
# warning that an SDC name matched nothing (STA-0138, STA-0349 and the like) and
# the run then fails.
run_layout = laypnr -exit
layout_log_errors := STA-0138|STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366

# The layout scripts keep to OpenROAD's commands, and call procedures from
# this file for the router's own commands and options.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# EQUIVALENCE
run_reference = gatesyn ref --top cdec --lib $(LIB_SLOW) --lib $(SRAM_LIB) --threads $(THREADS) --remove-port scan_out
run_equivalence = eqcheck --config

-include tools/scan.mk
-include tools/units.mk
-include tools/backend.mk
