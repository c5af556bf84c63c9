# ----------------------------------------------------------------------------
# floorplan.mk : outlines and pin segments, written by floorplan.py
# ----------------------------------------------------------------------------
# Rerun 'make plan' once a placed partition leaves -2 to +4 points of its target.
#
# level        cells    flops  std+scan um2  macro um2  utilization
# emux_slice    62372   14054       10482.1     5617.9      53.179%
# emux_ingest   29339   13080        6427.6     1123.6      54.047%
# emux           5097    2128         975.8        0.0            -

export EMUX_SLICE_DIE_AREA  = 0 0 138.24 226.8
export EMUX_SLICE_CORE_AREA = 1.08 2.16 137.16 224.64
export EMUX_INGEST_DIE_AREA  = 0 0 283.392 54
export EMUX_INGEST_CORE_AREA = 1.08 2.16 282.312 51.84
export EMUX_DIE_AREA  = 0 0 597.888 308.88
export EMUX_CORE_AREA = 1.08 2.16 596.808 306.72

# Partition origins in the die, with orientation
export EMUX_ORIGIN_SLICE0  = 8.64 69.12 R0
export EMUX_ORIGIN_SLICE1  = 157.248 8.64 R0
export EMUX_ORIGIN_SLICE2  = 302.4 8.64 MY
export EMUX_ORIGIN_SLICE3  = 451.008 69.12 MY
export EMUX_ORIGIN_INGEST  = 157.248 241.92 R0

# Pin segments: edge, start and end in the partition's own frame
export EMUX_SLICE_PINS_OUT    = north 1.08 68.04
export EMUX_SLICE_PINS_FEED   = north 70.2 118.241
export EMUX_SLICE_PINS_IN     = north 118.241 137.16
export EMUX_SLICE_PINS_CTRL   = south 1.08 137.16
export EMUX_INGEST_PINS_FAB    = north 1.08 282.312
export EMUX_INGEST_PINS_FEED0  = west 20.16 51.84
export EMUX_INGEST_PINS_CFG    = west 2.16 19.08
export EMUX_INGEST_PINS_CTRL   = south 138.24 145.152
export EMUX_INGEST_PINS_FEED3  = east 2.16 51.84

# Channels: 10.368 um beside the ingest, 6.912 um between slices 1 and 2, 6.48 um below the ingest.
# North strip: 12.96 um over the ingest, 12.96 um over slices 0 and 3.
# Die aspect 1.94.
