run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,cells,commit,notes
lane-place-00,lane,place,-60.8,-331,,,,5531,37.6,31000,uncommitted,125 x 250 first outline; middle strip between the pairs holds no rows
lane-place-c112,lane,place,-234.9,-12521,,38,,5346,99.4,29694,uncommitted,112 x 230 with 18 um channels; channel rows under 14 um dropped by the tap step
lane-place-d109,lane,place,-83.8,-591,,52,,5512,52.0,31176,uncommitted,109.2 x 232 with 20 um channels; global route WNS -166.6
lane-place-f107,lane,place,-92.6,-1565,,42,,5510,57.8,31178,uncommitted,107.2 x 226 with 19 um channels; expander to history address paths fail
lane-place-g109fp,lane,place,-93.6,-1036,,39,,5501,51.9,31072,uncommitted,109.2 x 232 with synthesis reading the floorplan; not kept
lane-place-01,lane,place,-36.8,-442,,51,,5512,55.2,31244,uncommitted,109.2 x 226 with 20 um channels and pair backs together; global route WNS -86.0; SLVT 9.1%
