run,date,level,stage,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,cells
counts-1,2026-12-21,fec_tile,synthesis,-265,,,,,9859.1,42027
counts-1,2026-12-21,fec_array,synthesis,2,,,,,2046.9,14453
tile-1,2026-12-21,fec_tile,placement,-273.0,-290.1,-9.5,0.099,,10336.8,42174
tile-2,2026-12-21,fec_tile,placement,-14.0,-0.29,-9.4,0.099,,10128.6,40043
array-1,2026-12-21,fec_array,placement,94.5,0,14.2,0.100,,71429.5,16821
clock-1,2026-12-21,fec_tile,clock tree,-59.0,-10.0,-80.1,,,,
tile-3,2026-12-21,fec_tile,placement,-12.1,-0.25,-9.6,0.098,,10746.2,44081
array-2,2026-12-21,fec_array,placement,114.3,0,12.5,,,71532.1,20414
array-3,2026-12-21,fec_array,placement,96.6,0,15.4,,,71531.7,20371
clock-2,2026-12-21,fec_tile,clock tree,-7.4,-0.07,5.1,,,,
route-1,2026-12-21,fec_tile,final,3.2,0,8.6,,0,11026,46844
route-1,2026-12-21,fec_array,final,13.2,0,8.8,,0,71564,17676
route-2,2026-12-21,fec_tile,final,20.6,0,2.1,,0,11086,46885
route-2,2026-12-21,fec_array,final,24.3,0,7.9,,0,70841,21216
hold-1,2026-12-21,fec_array,final,28.5,0,7.9,,,70651,18947
htree-1,2026-12-21,fec_array,clock tree,,,,,,,
counts-2,2026-12-21,fec_tile,synthesis,-58.2,-4.76,,,,9879.6,41214
counts-2,2026-12-21,fec_array,synthesis,-160.0,-19.18,,,,45815.9,15240
signoff-2,2026-12-22,fec_tile,final,20.6,0,2.1,,0,11086,46885
signoff-2,2026-12-22,fec_array,final,28.5,0,7.9,,0,70651,18947
mutants-4,2026-12-22,fec_array,rtl,,,,,,,
mutants-5,2026-12-22,fec_tile,rtl,,,,,,,
grid-1,2026-12-22,fec_array,final,28.9,0,7.9,,0,70664,18820
release-1,2026-12-22,fec_tile,final,20.6,0,2.1,,0,11086,46885
release-1,2026-12-22,fec_array,final,28.9,0,7.9,,0,70664,18820
eco-1,2026-12-22,fec_tile,final,15.1,0,1.8,,0,11109,47137
eco-1,2026-12-22,fec_array,final,28.9,0,7.9,,0,70664,18820
release-2,2026-12-22,fec_tile,final,20.6,0,2.1,,0,11086,46885
release-2,2026-12-22,fec_array,final,28.9,0,7.9,,0,70664,18820
release-2,2026-12-22,fec_tile-eco1,final,15.1,0,1.8,,0,11109,47137
release-2,2026-12-22,fec_array-eco1,final,28.9,0,7.9,,0,70664,18820
eco-2,2026-12-22,fec_tile-eco2,final,15.1,0,1.8,,0,11109,47137
eco-2,2026-12-22,fec_array-eco2,final,29.0,0,7.9,,0,70664,18820
release-3,2026-12-23,fec_tile,final,20.6,0,2.1,,0,11086,46885
release-3,2026-12-23,fec_array,final,28.9,0,7.9,,0,70664,18820
release-3,2026-12-23,fec_tile-eco1,final,15.1,0,1.8,,0,11109,47137
release-3,2026-12-23,fec_array-eco1,final,28.9,0,7.9,,0,70664,18820
release-3,2026-12-23,fec_tile-eco2,final,15.1,0,1.8,,0,11109,47137
release-3,2026-12-23,fec_array-eco2,final,29.0,0,7.9,,0,70664,18820
eco-3,2026-12-23,fec_tile-eco3,final,15.1,0,1.8,,0,11215,48089
eco-3,2026-12-23,fec_array-eco3,final,29.0,0,7.9,,0,70711,19245
release-4,2026-12-23,fec_tile,final,20.6,0,2.1,,0,11086,46885
release-4,2026-12-23,fec_array,final,28.9,0,7.9,,0,70664,18820
release-4,2026-12-23,fec_tile-eco1,final,15.1,0,1.8,,0,11109,47137
release-4,2026-12-23,fec_array-eco1,final,28.9,0,7.9,,0,70664,18820
release-4,2026-12-23,fec_tile-eco2,final,15.1,0,1.8,,0,11109,47137
release-4,2026-12-23,fec_array-eco2,final,29.0,0,7.9,,0,70664,18820
release-4,2026-12-23,fec_tile-eco3,final,15.1,0,1.8,,0,11215,48089
release-4,2026-12-23,fec_array-eco3,final,29.0,0,7.9,,0,70711,19245
eco-4,2026-12-23,fec_array-eco4,final,25.8,0,7.9,,0,70711,19245
interface-1,2026-12-24,fec_array,rtl,,,,,,,
