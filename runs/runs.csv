run,netlist,constraints,last_stage,result,cells,logic_cells_without_buffers,buffers,logic_area_um2,first_floorplan_utilization_pct,placed_utilization_pct,setup_wns_ns,hold_wns_ns,runtime_min,record
base_synth,rtl as of the first unit bodies,constraints/func.sdc,synthesis,pass,41670,33391,8199,573595,,,,,0.9,base_synth.rst
base_place,rtl as of the first unit bodies,constraints/func.sdc,global placement,fail: 19 unconstrained endpoints,39052,34744,4228,679883,52.9,58.8,-0.27,-0.42,5.4,base_place.rst
