read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def build/flow/place/cdec.def

# Drawn at 1200 pixels and halved afterwards, because narrower pictures
# leave the standard cells out.
save_image -width 1200 \
  -display_option {Layers/met4 false} \
  -display_option {Layers/met5 false} \
  -display_option {Layers/via3 false} \
  -display_option {Layers/via4 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  build/flow/place/cdec_full.png
