include = "signoff/cdec.toml"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
