* Small-signal capacitance of the kit's decap cells between VDD and VSS
* (run r35): the cells' own SPICE netlists (sg13g2_stdcell.spice), the
* kit's PSP models at the typical corner (mos_tt of cornerMOSlv.lib),
* 1.2 V across each cell, 27 C, a 1 V AC source at 1 MHz; C = -Im(I) / (2 pi f).
* run.sh cap runs it with the kit's .spiceinit, which loads the PSP model.
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice
.param vdd=1.2
V4 d4 0 dc {vdd} ac 1
X4 d4 0 sg13g2_decap_4
V8 d8 0 dc {vdd} ac 1
X8 d8 0 sg13g2_decap_8
.control
ac lin 1 1meg 1meg
let c4_fF = -imag(i(V4)) / (2 * pi * 1e6) * 1e15
let c8_fF = -imag(i(V8)) / (2 * pi * 1e6) * 1e15
print c4_fF c8_fF
.endc
.end
