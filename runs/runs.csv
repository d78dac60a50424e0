run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
r01,mcf_quadrant,place,34.7,0.0,-5.6,n/a,n/a,6488.3,22464,stand-in
r02,mcf_quadrant,place,45.2,0.0,8.0,n/a,n/a,6119.4,18294,e74ba84
r02,mcf_frontend,place,53.4,0.0,-11.6,n/a,n/a,1042.7,4280,e74ba84
r02,mcf_slice,place,7.2,0.0,-10.5,n/a,n/a,1500.5,9698,e74ba84
r03,mcf_quadrant,place,-21.7,-2261.3,9.5,n/a,n/a,6190.1,19689,e74ba84
r04,mcf_slice,place,-136.9,-590.1,-10.2,n/a,n/a,n/a,9959,0c2a27c
r04,mcf_slice,place,-120.1,-725.7,-10.2,n/a,n/a,n/a,10085,0c2a27c
r05,mcf_slice,place,-596.0,-6851.2,-10.2,n/a,n/a,n/a,10374,0c2a27c
r05,mcf_slice,place,-3172.9,-1200339.8,-10.2,n/a,n/a,n/a,20549,0c2a27c
r05,mcf_slice,place,-3974.3,-1127092.7,-10.2,n/a,n/a,n/a,20829,0c2a27c
r05,mcf_slice,place,21.8,0.0,-10.2,n/a,n/a,n/a,10922,0c2a27c
r06,mcf_quadrant,synth,n/a,n/a,n/a,n/a,n/a,5061.0,11947,581e15d ENTRIES=16
r06,mcf_frontend,synth,n/a,n/a,n/a,n/a,n/a,893.0,3737,581e15d ENTRIES=16
r06,mcf_slice,synth,n/a,n/a,n/a,n/a,n/a,766.1,5114,581e15d ENTRIES=16
r06,mcf_quadrant,synth,n/a,n/a,n/a,n/a,n/a,5974.4,19835,581e15d
r06,mcf_frontend,synth,n/a,n/a,n/a,n/a,n/a,903.1,3810,581e15d
r06,mcf_slice,synth,n/a,n/a,n/a,n/a,n/a,1024.9,6878,581e15d
r06,mcf_quadrant,synth,n/a,n/a,n/a,n/a,n/a,6735.0,25717,581e15d ENTRIES=32
r06,mcf_frontend,synth,n/a,n/a,n/a,n/a,n/a,917.0,3913,581e15d ENTRIES=32
r06,mcf_slice,synth,n/a,n/a,n/a,n/a,n/a,1271.5,8406,581e15d ENTRIES=32
r07,mcf_quadrant,place,50.7,0.0,9.1,n/a,n/a,6364.1,21074,581e15d
r07,mcf_frontend,place,85.3,0.0,-11.3,n/a,n/a,1033.6,4306,581e15d
r07,mcf_slice,place,58.8,0.0,-10.2,n/a,n/a,1384.2,9197,581e15d
