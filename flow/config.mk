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

# CELLS LEFT OUT
# The kit's and2_0 has a 0.16 um step in its npc layer at its west edge, so
# a neighbour whose npc reaches higher there breaks npc.2 (two markers in the
# first full sign-off). No other cell of the library has such a step except
# the tie cell, which is padded in placement.
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0
export DONT_USE
