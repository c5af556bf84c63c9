.. ----------------------------------------------------------------------------
.. place_first.rst : first placement of every level
.. ----------------------------------------------------------------------------

=============================
First placement of each level
=============================

1. Run
======

Each level went through the floorplan of ``flow/floorplan.mk``, the scan
swap, global placement with the chains stitched, repair of slew and load,
and detailed placement. Timing is at the slow corner with 5% derates, 30 ps
of setup uncertainty and ideal clocks, with the scan flip-flops and clock
gates in. The stock flow repairs setup only after the clock tree, so none
was repaired here. The top read the partitions' views from this run.

2. Results
==========

The following table gives the figures after detailed placement.

===========  ===========  ============  ========  ===========
Level        WNS (ps)     TNS (ps)      Cells     SLVT share
===========  ===========  ============  ========  ===========
emux_slice   -58.5        -12,479.6     68,374    11.4%
emux_ingest  -1255.5      -104,238.3    40,068    15.0%
emux         -85.0        -260.9        20,022    2.0%
===========  ===========  ============  ========  ===========

3. What limits each level
=========================

The slice misses on the FIFO's address arithmetic, from the feed's tributary
register through the word address sum into the bank row registers::

    u_fifo.g_slot[0].row_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  945.95 1004.49  -58.54 (VIOLATED)
    u_regs.cfg_rdata[22]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  930.22  982.27  -52.05 (VIOLATED)

About 900 endpoints fail, most by less than 50 ps: the staging windows, the
register read mux and the clock gates' test enables, which the flow's
constraints time from ``scan_en`` at the functional clock.

The ingest misses on its payload CRC, which is RTL (see the first synthesis)::

    u_crc.payload_terms[5]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)  929.67 2185.14 -1255.47 (VIOLATED)

The top misses where ``scan_en`` crosses the die to the slices at 1 GHz, and
on the registered reset to slice 0, driven by an SDFHx1 through 10 fF::

    u_slice2/scan_en (emux_slice)         565.48  650.52  -85.04 (VIOLATED)
    u_slice0/rst_n (emux_slice)           393.05  416.52  -23.46 (VIOLATED)

``scan_en`` is held by case analysis in the functional mode and runs at
10 ns in shift, so these paths need no 1 ns; the constraints' flow mode still
times them.

4. Decision
===========

Setup is repaired after placement (``flow/scripts/place_repair.tcl``, before
detailed placement), so each level reaches the clock tree with the paths it
owns closed. The record of that run is ``place_repair.rst``.

5. Not checked
==============

Hold was not repaired (ideal clocks). No routing, so no overflow or DRC
figures exist.
