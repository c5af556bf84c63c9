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
