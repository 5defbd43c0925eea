run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
pad_ring_fillers,pad row DRC,,,,,187,,,16 abutted pads gave 187 markers; a 1 um filler east of each IOVDD pad cleared them
first_placement,place,-0.078,-0.078,-0.635,,,610292,34155,func mode; shift mode -12.588 ns and -31270.458 ns before its constraints were fixed; area and cells from synthesis
shift_constraints,place,-0.390,-0.476,-0.612,,,755335,39616,func mode; shift mode +0.864 ns
placement_current,place,-0.390,-0.478,-0.622,,,739151,38493,func mode; shift mode +1.021 ns; RTL of the latest synthesis
