run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth-1,synth,,,,,,8007
place-1,place,-0.400,-98.7,,,,36118
place-2,place,-0.169,-1.92,,,,35936
place-3,place,0.0146,0.0,,,,35853
place-3b,place,0.0462,0.0,,,,35836
cts-1,cts,-0.0428,-0.196,-0.151,,,37539
cts-2a,cts,0.0008,0.0,-0.0094,,,36653
cts-2,cts,0.0028,0.0,0.0113,,,36634
route-1,groute,0.0002,0.0,-0.203,0,,
cts-3,cts,0.0116,0.0,0.0107,,,36510
route-2,droute-iter0,0.0028,0.0,-0.0100,0,28724,
route-3,droute-iter2,0.0028,0.0,-0.0100,0,3655,
route-4,droute-iter1,0.0028,0.0,-0.0100,0,4862,
place-4,cts,0.0006,0.0,0.0108,,,36487
place-4b,cts,0.0003,0.0,-0.0018,,,36517
cts-5,cts,0.0014,0.0,0.0112,,,36265
route-5,droute-iter1,0.0045,0.0,-0.0460,0,7037,36265
signoff-2,final,0.0033,0.0,-0.0177,0,7037,36265
cts-5b,cts,0.0002,0.0,0.0093,,,36278
place-5,place,0.0225,0.0,,,,35784
place-5,cts,0.0006,0.0,0.0120,,,36405
cts-6,cts,0.0004,0.0,0.0109,,,36407
route-6,droute-iter9,-0.0000,0.0,-0.0381,0,30,
route-7,groute,-0.0024,-0.0024,-0.0396,0,,
route-7,droute-iter8,,,,0,127,36425
signoff-3,final,0.0553,0.0,-0.0482,0,127,36425
route-8,groute,0.0153,0.0,0.0007,0,,
route-8,droute-iter8,,,,0,1,36440
signoff-4,final,0.0398,0.0,-0.0093,0,1,36440
route-9,fix-extracted,0.0438,0.0,-0.0093,,,
route-9,fix-groute,-0.0273,-0.0273,-0.0050,0,,
route-9,fix-droute-iter7,,,,0,0,36456
signoff-5,final,0.0292,0.0,-0.0025,0,0,36456
route-9b,fix-extracted,0.0438,0.0,-0.0093,,,
route-9b,fix-groute,-0.0392,-0.0392,-0.0226,0,,
route-9b,fix-droute-iter8,,,,0,1,36547
signoff-6,final,0.0068,0.0,0.0088,0,1,36547
route-10,eco-extracted,0.0068,0.0,0.0088,,,
route-10,eco-droute-iter7,,,,,0,36550
route-10,eco-swap-extracted,0.0069,0.0,0.0089,,0,36550
signoff-7,final,0.0069,0.0,0.0089,,0,36550
signoff-8,final,0.0266,0.0,0.0036,,0,36560
signoff-eco-1,eco,0.0093,0.0,0.0028,,0,36574
signoff-eco-2,eco,0.0320,0.0,0.0046,,0,36574
signoff-9,final,0.0466,0.0,0.0026,,0,36591
eco-trial-1,eco-route,0.0246,0.0,,0,0,
signoff-eco-3,eco,0.0418,0.0,0.0031,,19,36591
scan-sync-1,place,-0.0209,-0.0438,,,,35699
scan-sync-1-prev,place,-0.038,-0.306,,,,35670
scan-sync-1-old,place,-0.161,-1.525,,,,35692
route-11,route,-0.0059,-0.0059,0.0100,,0,36472
eco-trial-2,eco-route,,,,0,47,36472
signoff-10-first,final,0.0160,0.0,0.0115,,0,36580
signoff-10,final,0.0160,0.0,0.0118,,0,36580
signoff-eco-4-ndr,eco-route,,,,,151,
signoff-eco-4,eco,0.0150,0.0,0.0113,,17,36580
signoff-eco-5,eco,0.0160,0.0,0.0105,,0,36580
rebuild-1-route,route,0.0075,0.0,0.0100,,0,36477
rebuild-1-base,final,0.0369,0.0,0.0078,,0,36577
rebuild-1-eco,eco,0.0369,0.0,0.0043,,0,36577
rebuild-1-eco-round5,eco,0.0369,0.0,0.0043,,0,36577
