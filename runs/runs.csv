run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,cells,note
flow-01,synth,,,,,,3728618,,17459,first synthesis; transform paths and twiddle table still empty in the RTL
flow-02,place,0.000,0.000,-0.520,0.0995,,3226607,54.5,33974,build-only constraints; ideal clocks; hold before the clock tree
flow-03,place,0.000,0.000,-0.578,0.0987,,3223190,54.5,32490,constraints/func.sdc; worst setup slack +1.121 ns (bank0_l read); ideal clocks
flow-04,ci-flow,,,,,,,,32490,failed: 11 unconstrained endpoints in func and in mbist; shift and capture clean
flow-05,check,,,,,,,,,floorplan check on a DEF with u_spec_u turned to E: refused with 5 failures as intended
r10,synth,,,,,,3406252,,33455,acq_core alone at DOPPLER_BINS 2 (32581 cells) and 6 (33455 cells); both elaborate; see synth-bins.rst
