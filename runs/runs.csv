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
r08,mcf_quadrant,place,50.5,0.0,12.4,n/a,n/a,7281.3,28637,34c8ef4
r08,mcf_frontend,place,76.9,0.0,-11.5,n/a,n/a,1037.6,4304,34c8ef4
r08,mcf_frontend,cts,54.8,0.0,9.0,n/a,n/a,1137.2,5281,34c8ef4
r08,mcf_frontend,groute,n/a,n/a,n/a,62% of gcells over,n/a,n/a,n/a,34c8ef4
r09,mcf_quadrant,place,47.5,0.0,8.5,n/a,n/a,7258.4,28268,41eb5a1
r09,mcf_frontend,place,65.0,0.0,-7.3,n/a,n/a,1025.6,4228,41eb5a1
r09,mcf_quadrant,cts,36.8,0.0,8.8,n/a,n/a,n/a,28867,41eb5a1
r09,mcf_quadrant,groute,n/a,n/a,n/a,28% of gcells over,n/a,n/a,n/a,41eb5a1
r10,mcf_frontend,cts,66.9,0.0,8.0,n/a,n/a,n/a,5407,c3a1683
r10,mcf_frontend,groute,69.4,0.0,8.1,0,n/a,n/a,6173,c3a1683
r10,mcf_frontend,route,76.2,0.0,7.4,0,0,911.2,6173,c3a1683
r11,mcf_quadrant,place,36.7,0.0,1.6,n/a,n/a,n/a,27615,db87223
r11,mcf_quadrant,cts,17.5,0.0,8.5,n/a,n/a,n/a,28185,db87223
r11,mcf_quadrant,groute,5.3,0.0,12.1,0,n/a,n/a,28654,db87223
r11,mcf_quadrant,route,29.0,0.0,8.8,0,0,7363.6,28654,db87223
r12,mcf_quadrant,cts,-53.0,n/a,9.0,n/a,n/a,n/a,28595,db87223
r12,mcf_quadrant,groute,27.9,0.0,11.4,0,n/a,n/a,29235,db87223
r12,mcf_quadrant,route,30.2,0.0,11.2,0,0,n/a,29235,db87223
t01,mcf_slice,place,69.8,0.0,-10.4,n/a,n/a,1863.5,13027,262e189 quadrant 277.074 x 50.76
t01,mcf_slice-b,place,32.6,0.0,-10.4,n/a,n/a,1898.0,12888,262e189 quadrant 277.074 x 50.76
t01,mcf_slice,place,49.5,0.0,-6.6,n/a,n/a,1652.9,10548,c233425 quadrant 265.626 x 52.92
t01,mcf_slice-b,place,102.5,0.0,-6.6,n/a,n/a,1594.5,10000,c233425 quadrant 265.626 x 52.92
t02,mcf_slice,cts,-897.9,n/a,-1190.7,n/a,n/a,n/a,n/a,262e189 placement views before repair
t02,mcf_slice,cts,63.0,0.0,-1.9,n/a,n/a,n/a,11607,a078456 hold at FF
t02,mcf_slice,cts,81.3,0.0,-6.2,n/a,n/a,n/a,11251,a078456 11.5 um channel
t02,mcf_slice,cts,50.3,0.0,-9.6,n/a,n/a,1611.2,9871,af9bbb8 front end south-west
t03,mcf_slice,groute,n/a,n/a,n/a,1366 nets over 84 tracks,n/a,n/a,n/a,a078456 hold buffers on port nets
t03,mcf_slice,groute,n/a,n/a,n/a,1227 nets over 798 tracks,n/a,n/a,n/a,a078456 8 um channel
t03,mcf_slice,groute,-622.6,n/a,-273.6,3949 gcell edges short,n/a,n/a,n/a,a078456 11.5 um channel before repair
t03,mcf_slice,groute,32.5,0.0,-11.1,0,n/a,1660.1,10510,af9bbb8 front end south-west
t04,mcf_slice,route,22.2,0.0,-9.4,0,0,1660.1,10510,af9bbb8 extracted
t04,mcf_slice-b,place,122.2,0.0,-5.3,n/a,n/a,1566.2,9649,af9bbb8
t04,mcf_slice-b,cts,45.3,0.0,-8.6,n/a,n/a,1610.0,9938,af9bbb8
t04,mcf_slice-b,groute,-16.4,-122.4,-10.1,0,n/a,1672.4,10788,af9bbb8
t04,mcf_slice-b,route,13.8,0.0,-9.3,0,0,1672.4,10788,af9bbb8 extracted
t05,mcf_slice,cts,36.7,0.0,-4.4,n/a,n/a,1626.3,9955,af9bbb8 partitions' routed views
t05,mcf_slice,groute,70.2,0.0,-14.3,0,n/a,1704.2,10627,af9bbb8 partitions' routed views
t05,mcf_slice,route,-48.7,-48.7,-11.3,0,0,1704.2,10627,af9bbb8 extracted
t05,mcf_slice,eco,29.9,0.0,-11.3,0,0,1704.5,10633,984230f extracted
t05,mcf_slice-b,cts,50.3,0.0,-3.4,n/a,n/a,1614.8,9823,af9bbb8 partitions' routed views
t05,mcf_slice-b,groute,5.7,0.0,-7.7,0,n/a,1686.8,10632,af9bbb8 partitions' routed views
t05,mcf_slice-b,route,42.0,0.0,-5.1,0,0,1686.8,10632,af9bbb8 extracted
t05,mcf_slice-b,eco,42.1,0.0,0.4,0,0,1688.7,10663,984230f extracted
r13,mcf_quadrant,cts,21.7,0.0,8.3,n/a,n/a,7329.9,28675,8469f38
r13,mcf_quadrant,groute,27.5,0.0,13.5,0,n/a,n/a,29325,8469f38
r13,mcf_quadrant,route,34.5,0.0,11.4,0,0,n/a,29325,8469f38
r13,mcf_quadrant,signoff,38.2,0.0,8.8,0,0,3884.6,29325,8469f38
r14,mcf_quadrant,groute,7.8,0.0,13.5,0,n/a,7400.9,29368,252e1f5
r14,mcf_quadrant,route,43.7,0.0,7.6,0,0,7400.9,29368,252e1f5
r14,mcf_quadrant,signoff partial,44.5,0.0,8.6,0,0,3889.7,29368,252e1f5
r14,mcf_frontend,cts,99.4,0.0,8.1,n/a,n/a,1158.7,6009,252e1f5
r14,mcf_frontend,groute,34.1,0.0,10.1,0,n/a,1170.6,6156,252e1f5
r14,mcf_frontend,route,52.0,0.0,6.4,0,0,1170.6,6156,252e1f5
r14,mcf_frontend,signoff,63.3,0.0,8.3,0,0,n/a,6156,252e1f5
r15,mcf_quadrant,final,40.5,0.0,8.5,0,0,7392.9,29022,7df5df7
r15,mcf_frontend,final,72.7,0.0,9.9,0,0,1229.2,6861,7df5df7
t07a,mcf_slice-a,groute,16.6,0.0,-33.4,0,n/a,1724.3,11339,305375b on r15 views
t07a,mcf_slice-a,final,50.1,0.0,-2.8,0,0,1724.3,11339,305375b on r15 views
t07a,mcf_slice-b,groute,74.1,0.0,-19.7,0,n/a,1722.0,11127,305375b on r15 views
t07a,mcf_slice-b,final,113.5,0.0,8.5,0,0,1724.3,11154,305375b on r15 views
r16,mcf_quadrant,place,36.7,0.0,-21.0,n/a,n/a,7212.5,27629,8ef4916
r16,mcf_quadrant,cts,9.4,0.0,9.1,n/a,n/a,7340.5,28642,8ef4916
r16,mcf_quadrant,groute,2.5,0.0,12.7,0,n/a,7406.3,29226,8ef4916
r16,mcf_quadrant,final,29.8,0.0,8.2,0,0,7406.3,29226,8ef4916
r16,mcf_frontend,place,65.0,0.0,-42.3,n/a,n/a,1025.3,4224,8ef4916
r16,mcf_frontend,cts,57.1,0.0,-26.8,n/a,n/a,1205.6,6537,8ef4916
r16,mcf_frontend,groute,10.8,0.0,8.4,0,n/a,1238.7,6908,8ef4916
r16,mcf_frontend,final,37.6,0.0,7.3,0,0,1238.7,6908,8ef4916
t07,mcf_slice-a,place,92.8,0.0,-5.3,n/a,n/a,1606.6,10113,8ef4916
t07,mcf_slice-a,cts,53.4,0.0,8.0,n/a,n/a,1654.4,10339,8ef4916
t07,mcf_slice-a,groute,55.8,0.0,4.9,0,n/a,1719.4,11230,8ef4916
t07,mcf_slice-a,route,57.8,0.0,8.1,0,0,1719.4,11230,8ef4916
t07,mcf_slice-a,final,80.2,0.0,4.0,0,0,1719.6,11232,8ef4916
t07,mcf_slice-b,place,103.9,0.0,-5.3,n/a,n/a,1599.8,10067,8ef4916
t07,mcf_slice-b,cts,78.7,0.0,8.0,n/a,n/a,1649.5,10282,8ef4916
t07,mcf_slice-b,groute,18.7,0.0,8.8,0,n/a,1715.6,11160,8ef4916
t07,mcf_slice-b,route,26.9,0.0,8.0,0,0,1715.6,11160,8ef4916
t07,mcf_slice-b,final,62.4,0.0,9.7,0,0,1717.4,11180,8ef4916
t08,mcf_slice-a,place,95.0,0.0,-3.7,n/a,n/a,1624.4,10309,4b73627
t08,mcf_slice-a,cts,74.0,0.0,8.0,n/a,n/a,1782.4,12370,4b73627
t08,mcf_slice-a,groute,73.5,0.0,6.8,0,n/a,1848.3,13193,4b73627
t08,mcf_slice-a,route,-47.6,-166.8,8.0,0,0,1848.3,13193,4b73627
t08,mcf_slice-a,final,16.7,0.0,7.1,0,0,1848.3,13193,4b73627
t08,mcf_slice-b,place,102.5,0.0,-3.7,n/a,n/a,1607.3,10119,4b73627
t08,mcf_slice-b,cts,97.1,0.0,8.0,n/a,n/a,1779.0,12281,4b73627
t08,mcf_slice-b,groute,66.8,0.0,4.0,0,n/a,1856.0,13368,4b73627
t08,mcf_slice-b,route,3.4,0.0,8.8,0,0,1856.0,13368,4b73627
t08,mcf_slice-b,final,26.3,0.0,1.1,0,0,1856.1,13369,4b73627
t08,mcf_slice-b,eco hold 5 ps,26.3,0.0,10.2,0,0,1856.1,13369,780b742
t10,mcf_slice-a,place,93.1,0.0,-3.7,n/a,n/a,1639.3,10642,d9c3a1a
t10,mcf_slice-a,cts,79.7,0.0,8.0,n/a,n/a,1804.9,12772,d9c3a1a
t10,mcf_slice-a,groute,78.9,0.0,8.2,0,n/a,1870.0,13698,d9c3a1a
t10,mcf_slice-a,route,70.7,0.0,4.1,0,0,1870.0,13698,d9c3a1a
t10,mcf_slice-a,final,103.7,0.0,8.5,0,0,1870.0,13698,d9c3a1a
t10,mcf_slice-b,place,20.6,0.0,-3.7,n/a,n/a,1616.9,10212,d9c3a1a
t10,mcf_slice-b,cts,40.5,0.0,8.1,n/a,n/a,1774.6,12200,d9c3a1a
t10,mcf_slice-b,groute,74.6,0.0,8.6,0,n/a,1844.5,13029,d9c3a1a
t10,mcf_slice-b,route,15.2,0.0,8.5,0,0,1844.5,13029,d9c3a1a
t10,mcf_slice-b,final,65.3,0.0,8.7,0,0,1844.5,13029,d9c3a1a
t11,mcf_slice-a,final,25.8,0.0,8.6,0,0,1863.6,13563,2d9d243
t11,mcf_slice-b,final,62.6,0.0,9.2,0,0,1848.9,13165,2d9d243
r18,mcf_quadrant,final,35.8,0.0,5.8,0,0,7614.9,30732,266e072
r18,mcf_frontend,final,57.4,0.0,6.2,0,289,1651.8,9001,266e072
t12,mcf_slice-a,final,48.8,0.0,9.0,0,0,1867.6,13516,d589b12
t12,mcf_slice-b,final,31.2,0.0,7.5,0,0,1881.6,13456,d589b12
t13,mcf_slice-a,final,89.8,0.0,8.3,0,0,1863.7,13353,71262c2
t13,mcf_slice-b,final,13.9,0.0,6.8,0,0,1875.6,13447,71262c2
r19,mcf_quadrant,place,46.3,0.0,0.0,n/a,n/a,7413.7,28695,7dcf37e
r19,mcf_quadrant,cts,27.8,0.0,5.8,n/a,n/a,7551.1,29995,7dcf37e
r19,mcf_quadrant,groute,13.5,0.0,11.6,0,n/a,7645.1,30969,7dcf37e
r19,mcf_quadrant,final,22.7,0.0,4.2,0,0,7645.1,30969,7dcf37e
r19,mcf_frontend,place,78.9,0.0,-42.3,n/a,n/a,1429.2,6289,7dcf37e
r19,mcf_frontend,cts,66.1,0.0,-26.8,n/a,n/a,1637.7,8825,7dcf37e
r19,mcf_frontend,groute,26.0,0.0,8.1,0,n/a,1659.2,9025,7dcf37e
r19,mcf_frontend,final,40.1,0.0,8.9,0,0,1659.2,9025,7dcf37e
t14,mcf_slice-a,place,76.1,0.0,-3.7,n/a,n/a,1637.5,10463,7dcf37e
t14,mcf_slice-a,cts,46.7,0.0,8.1,n/a,n/a,1792.2,12703,7dcf37e
t14,mcf_slice-a,groute,6.6,0.0,3.7,0,n/a,1863.6,13543,7dcf37e
t14,mcf_slice-a,route,-101.0,-2782.3,6.7,0,0,1863.6,13543,7dcf37e
t14,mcf_slice-a,final,10.6,0.0,7.5,0,0,1863.7,13545,7dcf37e
t14,mcf_slice-b,place,62.5,0.0,-3.7,n/a,n/a,1638.3,10501,7dcf37e
t14,mcf_slice-b,cts,35.6,0.0,8.2,n/a,n/a,1791.3,12360,7dcf37e
t14,mcf_slice-b,groute,-33.8,-62.1,5.4,0,n/a,1881.6,13605,7dcf37e
t14,mcf_slice-b,route,-48.4,-98.7,8.2,0,0,1881.6,13605,7dcf37e
t14,mcf_slice-b,final,14.6,0.0,6.1,0,0,1882.9,13620,7dcf37e
r20,mcf_quadrant,place,59.5,0.0,0.9,n/a,n/a,7025.9,25412,59d66ee
r20,mcf_quadrant,cts,40.0,0.0,12.0,n/a,n/a,7134.8,26408,59d66ee
r20,mcf_quadrant,groute,17.9,0.0,12.2,0,n/a,7204.9,27065,59d66ee
r20,mcf_quadrant,final,50.5,0.0,13.3,0,0,7204.9,27065,59d66ee
r20,mcf_frontend,place,49.2,0.0,-42.2,n/a,n/a,1363.5,5830,59d66ee
r20,mcf_frontend,cts,74.6,0.0,-19.9,n/a,n/a,1587.8,8504,59d66ee
r20,mcf_frontend,groute,37.5,0.0,15.2,0,n/a,1612.7,8809,59d66ee
r20,mcf_frontend,final,46.1,0.0,12.0,0,0,1612.7,8809,59d66ee
t15,mcf_slice-a,place,71.3,0.0,-3.7,n/a,n/a,2064.9,14004,0e35819
t15,mcf_slice-a,cts,38.6,0.0,8.0,n/a,n/a,2236.0,16283,0e35819
t15,mcf_slice-a,groute,20.6,0.0,10.3,0,n/a,2386.2,18043,0e35819
t15,mcf_slice-a,route,-18.7,-47.7,9.4,0,0,2386.2,18043,0e35819
t15,mcf_slice-a,final,29.1,0.0,8.8,0,0,2388.0,18070,0e35819
t15,mcf_slice-b,place,50.4,0.0,-3.7,n/a,n/a,2063.0,14020,0e35819
t15,mcf_slice-b,cts,39.8,0.0,8.1,n/a,n/a,2215.3,16180,0e35819
t15,mcf_slice-b,groute,-26.9,-26.9,1.8,0,n/a,2391.0,18405,0e35819
t15,mcf_slice-b,route,18.3,0.0,2.9,0,0,2391.0,18405,0e35819
t15,mcf_slice-b,final,28.9,0.0,7.0,0,0,2392.9,18432,0e35819
h02,mcf_quadrant,signoff release,48.7,0.0,10.9,0,0,3693.7,27065,37b03e2
h02,mcf_frontend,signoff release,58.5,0.0,11.7,0,0,1331.8,8809,37b03e2
h02,mcf_slice-a,signoff release,45.8,0.0,8.1,0,0,2388.0,18070,3f352b6
h02,mcf_slice-b,signoff release,46.3,0.0,6.3,0,0,2392.8,18432,3f352b6
t16,mcf_slice-a,drc seeds 2 and 3,n/a,n/a,n/a,n/a,0,n/a,n/a,3f352b6
t16,mcf_slice-b,drc seeds 2 and 3,n/a,n/a,n/a,n/a,0,n/a,n/a,3f352b6
e01,mcf_slice_eco-a,eco layout,27.8,0.0,8.9,0,0,59969.7,18258,4e6803c
e01,mcf_slice_eco-b,eco layout,28.7,0.0,7.1,0,0,59974.6,18620,4e6803c
e01,mcf_slice_eco-a,signoff record,44.7,0.0,8.1,0,0,2419.2,18258,4e6803c
e01,mcf_slice_eco-b,signoff record,46.2,0.0,6.5,0,0,2424.1,18620,4e6803c
e02,mcf_slice,review run wait_bound (RTL),n/a,n/a,n/a,n/a,n/a,n/a,n/a,40f1907
h03,mcf_quadrant,signoff release,48.7,0.0,10.9,0,0,3693.7,27065,f265ebc
h03,mcf_frontend,signoff release,58.5,0.0,11.7,0,0,1331.8,8809,f265ebc
h03,mcf_slice-a,signoff release,45.8,0.0,8.1,0,0,2388.0,18070,f265ebc
h03,mcf_slice-b,signoff release,46.3,0.0,6.3,0,0,2392.8,18432,f265ebc
h03,mcf_slice_eco-a,signoff release,44.7,0.0,8.1,0,0,2419.2,18258,f265ebc
h03,mcf_slice_eco-b,signoff release,46.2,0.0,6.5,0,0,2424.1,18620,f265ebc
e03,mcf_quadrant,signoff release,48.7,0.0,10.9,0,0,3693.7,27065,fdc775f
e03,mcf_frontend,signoff release,58.5,0.0,11.7,0,0,1331.8,8809,fdc775f
e03,mcf_slice_eco-a,signoff release,44.7,0.0,8.1,0,0,2419.2,18258,5d05180
e03,mcf_slice_eco-b,signoff release,46.2,0.0,6.5,0,0,2424.1,18620,ef42b4a
