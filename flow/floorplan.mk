# ----------------------------------------------------------------------------
# floorplan.mk : outlines and pin segments, written by floorplan.py
# ----------------------------------------------------------------------------
# Rerun 'make plan' once a placed partition leaves -2 to +4 points of its target.
#
# level        cells    flops  std+scan um2  macro um2  utilization
# emux_slice    62372   14054       10482.1     5617.9      53.191%
# emux_ingest   29339   13080        6427.6     1123.6      54.173%
# emux           5110    2128         976.5        0.0            -

export EMUX_SLICE_DIE_AREA  = 0 0 145.152 216
export EMUX_SLICE_CORE_AREA = 1.08 2.16 144.072 213.84
export EMUX_INGEST_DIE_AREA  = 0 0 295.488 51.84
export EMUX_INGEST_CORE_AREA = 1.08 2.16 294.408 49.68
export EMUX_DIE_AREA  = 0 0 623.808 300.24
export EMUX_CORE_AREA = 1.08 2.16 622.728 298.08

# Partition origins in the die, with orientation
export EMUX_ORIGIN_SLICE0  = 8.64 69.12 R0
export EMUX_ORIGIN_SLICE1  = 164.16 8.64 R0
export EMUX_ORIGIN_SLICE2  = 314.496 8.64 MY
export EMUX_ORIGIN_SLICE3  = 470.016 69.12 MY
export EMUX_ORIGIN_INGEST  = 164.16 233.28 R0

# Pin segments: edge, start and end in the partition's own frame
export EMUX_SLICE_PINS_OUT    = north 1.08 71.496
export EMUX_SLICE_PINS_FEED   = north 73.656 124.176
export EMUX_SLICE_PINS_IN     = north 124.176 144.072
export EMUX_SLICE_PINS_CTRL   = south 1.08 144.072
export EMUX_INGEST_PINS_FAB    = north 28.08 267.408
export EMUX_INGEST_PINS_FEED0  = north 1.08 27
export EMUX_INGEST_PINS_CFG    = west 2.16 49.68
export EMUX_INGEST_PINS_CTRL   = south 145.152 150.336
export EMUX_INGEST_PINS_FEED3  = north 268.488 294.408

# Channels: 10.368 um beside the ingest, 5.184 um between slices 1 and 2, 8.64 um below the ingest.
# North strip: 15.12 um over the ingest, 15.12 um over slices 0 and 3.
# Die aspect 2.08.
