# ----------------------------------------------------------------------------
# runs.csv : runs of the flow, one line per level and stage
# ----------------------------------------------------------------------------
run,level,stage,cells,area_um2,util_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,slvt_pct,record
synth-1,emux_slice,synthesis,56404,14016.9,-,2,-,-,-,-,11.9,synth_first.rst
synth-1,emux_ingest,synthesis,32740,7132.9,-,-1287,-,-,-,-,11.3,synth_first.rst
synth-1,emux,synthesis,5093,816.4,-,5,-,-,-,-,-,synth_first.rst
place-1,emux_slice,detailed placement,68374,15692.0,55.0,-58.5,-12479.6,-6.7,-,-,11.4,place_first.rst
place-1,emux_ingest,detailed placement,40068,8570.5,56.8,-1255.5,-104238.3,-6.4,-,-,15.0,place_first.rst
place-1,emux,detailed placement,20022,136261.4,76.4,-85.0,-260.9,10.1,-,-,2.0,place_first.rst
place-2,emux_slice,detailed placement,67983,15478.9,54.3,28.6,0.0,-5.3,-,-,16.0,place_repair.rst
place-2,emux_ingest,detailed placement,39885,8377.4,55.5,-1188.1,-108811.8,-6.4,-,-,16.0,place_repair.rst
place-2,emux,detailed placement,20064,136249.9,76.4,80.3,0.0,12.2,-,-,2.0,place_repair.rst
synth-2,emux_ingest,synthesis,29525,6592.2,-,5,-,-,-,-,4.1,place_repair.rst
synth-2,emux,synthesis,5094,816.2,-,8,-,-,-,-,0.5,place_repair.rst
place-3,emux_slice,detailed placement,67983,15478.9,54.3,28.6,0.0,-5.3,-,-,16.0,place_repair.rst
place-3,emux_ingest,detailed placement,37043,7969.9,52.8,27.3,0.0,-7.5,-,-,7.5,place_repair.rst
place-3,emux,detailed placement,20186,136257.3,76.4,46.5,0.0,11.8,-,-,2.5,place_repair.rst
route-1,emux_slice,global route,75747,16466.6,57.8,6.1,0.0,15.0,195,-,-,route_first.rst
route-1,emux_slice,extracted,-,16466.6,57.8,32.7,0.0,11.6,-,0,-,route_first.rst
route-1,emux_ingest,global route,49383,9122.3,60.4,-51.8,-1203.7,7.6,563,-,-,route_first.rst
route-1b,emux_ingest,global route,50397,9223.4,61.1,-8.5,-51.1,15.0,1046,44,-,route_first.rst
route-1c,emux_ingest,global route,49293,9141.9,60.6,0.2,0.0,7.3,1001,40,-,route_first.rst
route-2,emux_slice,global route,73472,15973.8,56.0,17.4,0.0,15.0,136,-,-,route_hier.rst
route-2,emux_slice,sign-off,68865,15839.6,56.0,35.5,0.0,11.2,-,0,10.0,route_hier.rst
route-2,emux_ingest,global route,48796,9121.2,60.4,-5.0,-5.0,15.0,494,-,-,route_hier.rst
route-2,emux_ingest,sign-off,46671,9059.3,60.4,36.2,0.0,9.4,-,0,5.1,route_hier.rst
route-3,emux_slice,global route,69724,16382.0,57.5,16.5,0.0,15.0,518,-,-,route_hier.rst
route-3,emux_slice,extracted,69720,16382.0,57.5,26.0,0.0,10.6,-,0,16.3,route_hier.rst
route-3,emux,global route,15000,136817.3,76.7,-128.4,-13589.7,15.0,1042,-,-,route_hier.rst
route-3,emux,extracted,14995,136817.3,76.7,-40.0,-2081.9,14.6,-,0,3.0,route_hier.rst
route-3,emux,sign-off,14995,136481.7,76.7,33.1,0.0,14.4,-,0,3.0,route_hier.rst
route-4,emux_slice,global route,71038,16510.7,57.9,18.9,0.0,15.0,188,-,-,route_hier.rst
route-4,emux_slice,sign-off,71034,16376.5,57.9,39.7,0.0,9.6,-,0,15.9,route_hier.rst
route-5,emux_ingest,global route,46184,9077.8,60.1,3.7,0.0,9.7,928,-,-,route_hier.rst
route-5,emux_ingest,extracted,46184,9077.8,60.1,17.7,0.0,4.6,-,0,5.6,route_hier.rst
route-5,emux_ingest,sign-off,46180,9015.9,60.1,41.7,0.0,5.3,-,0,5.6,route_hier.rst
route-5,emux,global route,11678,136573.5,76.6,-70.9,-7430.6,15.0,506,-,-,route_hier.rst
route-5,emux,extracted,11678,136573.5,76.6,-13.3,-555.5,14.2,-,0,2.3,route_hier.rst
route-5,emux,sign-off,11673,136237.9,76.6,108.0,0.0,13.3,-,0,2.3,route_hier.rst
signoff-1,emux_slice,sign-off,71034,16376.5,57.9,39.7,0.0,9.6,205,0,15.9,signoff_first.rst
signoff-1,emux_ingest,sign-off,46180,9015.9,60.1,41.7,0.0,5.3,1501,0,5.6,signoff_first.rst
signoff-1b,emux,sign-off,11673,136237.9,76.6,108.0,0.0,13.3,499,0,2.3,signoff_first.rst
signoff-2,emux_slice,sign-off,80560,17435.5,61.6,33.2,0.0,11.7,714,0,16.8,signoff_closing.rst
signoff-2,emux_ingest,sign-off,46180,9015.9,60.1,41.7,0.0,5.3,1501,0,5.6,signoff_closing.rst
signoff-4,emux_slice,sign-off,80560,17435.5,61.6,33.2,0.0,11.7,714,0,16.8,signoff_4.rst
signoff-4,emux_ingest,sign-off,46180,9015.9,60.1,41.7,0.0,5.3,1501,0,5.6,signoff_4.rst
signoff-4,emux,sign-off,11472,136213.1,76.6,93.8,0.0,13.7,1017,0,3.3,signoff_4.rst
release-1.0,emux_slice,release,80560,17435.5,61.6,33.2,0.0,11.7,714,0,16.8,release_1_0.rst
release-1.0,emux_ingest,release,46180,9015.9,60.1,41.7,0.0,5.3,1501,0,5.6,release_1_0.rst
release-1.0,emux,release,11472,136213.1,76.6,93.8,0.0,13.7,1017,0,3.3,release_1_0.rst
replan-2,emux_slice,final,76772,17371.4,57.4,6.8,0.0,12.5,321,0,7.6,replan_1_1.rst
replan-2,emux_ingest,final,48055,9197.4,66.0,8.1,0.0,4.5,9777,0,4.3,replan_1_1.rst
replan-2,emux,final,11557,142614.2,78.1,138.3,0.0,5.8,154,0,0.3,replan_1_1.rst
replan-4,emux_ingest,final,49382,9277.8,66.6,-5.4,-6.0,5.9,8683,0,4.5,replan_1_1.rst
replan-4,emux,final,11187,142595.0,77.0,142.3,0.0,6.7,59,0,0.5,replan_1_1.rst
replan-5,emux_slice,final,76528,17366.4,57.4,43.2,0.0,10.8,367,0,7.9,replan_1_1.rst
replan-5,emux_ingest,final,48416,9184.9,65.9,4.2,0.0,7.4,5798,0,3.3,replan_1_1.rst
replan-5,emux,final,12737,142690.6,77.0,100.7,0.0,9.6,13,0,1.0,replan_1_1.rst
replan-6,emux,final,11742,142601.6,77.5,80.1,0.0,4.6,1,0,1.2,replan_1_1.rst
signoff-5,emux_slice,sign-off,76209,17333.8,57.3,54.5,0.0,9.7,305,0,9.3,signoff_7.rst
signoff-5,emux_ingest,sign-off,47969,9142.0,65.6,20.7,0.0,5.5,5781,0,4.0,signoff_7.rst
signoff-5,emux,sign-off,11029,142554.3,77.5,87.9,0.0,4.1,8,0,0.9,signoff_7.rst
signoff-7,emux_slice,sign-off,76209,17333.8,57.3,54.5,0.0,9.7,305,0,9.3,signoff_7.rst
signoff-7,emux_ingest,sign-off,47969,9142.0,65.6,20.7,0.0,5.5,5781,0,4.0,signoff_7.rst
signoff-7,emux,sign-off,11029,142554.3,77.5,87.9,0.0,4.1,8,0,0.9,signoff_7.rst
release-1.1,emux_slice,release,76209,17333.8,57.3,54.5,0.0,9.7,305,0,9.3,release_1_1.rst
release-1.1,emux_ingest,release,47969,9142.0,65.6,20.7,0.0,5.5,5781,0,4.0,release_1_1.rst
release-1.1,emux,release,11029,142554.3,77.5,87.9,0.0,4.1,8,0,0.9,release_1_1.rst
signoff-8,emux_slice_ais,eco sign-off,76435,17354.0,57.3,48.5,0.0,9.2,-,0,9.3,signoff_8.rst
signoff-8,emux_ingest,sign-off,47969,9142.0,65.6,20.7,0.0,5.5,5781,0,4.0,signoff_8.rst
signoff-8,emux_ais,eco sign-off,11069,142557.8,77.5,87.9,0.0,4.2,-,0,0.8,signoff_8.rst
release-1.2,emux_slice_ais,release,76435,17354.0,57.3,48.5,0.0,9.2,-,0,9.3,release_1_2.rst
release-1.2,emux_ingest,release,47969,9142.0,65.6,20.7,0.0,5.5,5781,0,4.0,release_1_2.rst
release-1.2,emux_ais,release,11069,142557.8,77.5,87.9,0.0,4.2,-,0,0.8,release_1_2.rst
signoff-9,emux_slice,sign-off,76755,-,57.3,44.7,0.0,9.9,-,0,11.3,signoff_9.rst
signoff-9,emux_ingest,sign-off,48201,-,65.8,17.1,0.0,9.0,-,0,3.4,signoff_9.rst
signoff-9,emux,sign-off,13564,-,77.7,148.5,0.0,12.8,-,0,0.7,signoff_9.rst
signoff-10,emux_slice,sign-off first start,78260,-,57.7,54.2,0.0,10.1,-,0,16.0,signoff_10.rst
signoff-10,emux_ingest,sign-off first start,48139,-,65.8,21.2,0.0,3.6,-,3,3.4,signoff_10.rst
signoff-10,emux,sign-off first start,12957,-,77.6,124.8,0.0,5.6,-,0,0.8,signoff_10.rst
signoff-10,emux_slice,sign-off,78260,-,57.7,54.2,0.0,10.1,-,0,16.0,signoff_10.rst
signoff-10,emux_ingest,sign-off,47644,-,65.4,26.1,0.0,7.6,-,0,3.5,signoff_10.rst
signoff-10,emux,sign-off,13797,-,77.7,86.7,0.0,8.0,-,0,0.9,signoff_10.rst
signoff-11,emux_slice,sign-off,78260,-,57.7,54.2,0.0,10.1,-,0,16.0,release_1_3.rst
signoff-11,emux_ingest,sign-off,47644,-,65.4,26.1,0.0,7.6,-,0,3.5,release_1_3.rst
signoff-11,emux,sign-off,13797,-,77.7,86.7,0.0,8.0,-,0,0.9,release_1_3.rst
release-1.3,emux_slice,release,78260,-,57.7,54.2,0.0,10.1,-,0,16.0,release_1_3.rst
release-1.3,emux_ingest,release,47644,-,65.4,26.1,0.0,7.6,-,0,3.5,release_1_3.rst
release-1.3,emux,release,13797,-,77.7,86.7,0.0,8.0,-,0,0.9,release_1_3.rst
signoff-12,emux_slice,sign-off,78260,-,57.7,54.2,0.0,10.1,-,0,16.0,signoff_12.rst
signoff-12,emux_ingest,sign-off,47644,-,65.4,26.1,0.0,7.6,-,0,3.5,signoff_12.rst
signoff-12,emux,sign-off,13797,-,77.7,86.7,0.0,8.0,-,0,0.9,signoff_12.rst
