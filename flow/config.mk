# RUN
THREADS ?= 8
NUM_ACS ?= 4
export THREADS

# PDK AND MACRO VIEWS
KIT := $(PDK_ROOT)/sky130A/libs.ref
LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
PLATFORM := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LIB := $(KIT)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_KIT_LEF := $(KIT)/sky130_sram_macros/lef/$(SRAM).lef
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
