run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit,record
real_rtl_placement,sector,placement (chain limit lifted by hand),0.015,0,-0.679,,,726778,73ffca8,real_rtl_placement.rst
real_rtl_placement,matcher,placement (west strip widened by hand),-0.016,-0.016,-0.458,,,366531,73ffca8,real_rtl_placement.rst
placement_repair,matcher,placement with design repair only (sector placeholder),-2.320,-80.7,-0.477,,,,6e4cab4,placement_repair.rst
placement_repair,matcher,placement with setup repair (sector placeholder),0.431,0,-0.521,,,,662be88,placement_repair.rst
