run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01,e1c3931,acq_channel,synthesis,,,,,,250508,15860 cells without buffers and ties at LANES = 8
r01,e1c3931,acq_top,synthesis,,,,,,177915,9870 cells without buffers and ties
r02,c60e2ac,acq_channel,placement,0.007,0.000,-0.253,,,,slow corner with OCV and scan; hold with ideal clocks; 52.0% at floorplan and 54.1% placed
r02,c60e2ac,acq_top,placement,0.982,0.000,0.331,,,,partitions from the placed abstract
