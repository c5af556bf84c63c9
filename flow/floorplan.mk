# ----------------------------------------------------------------------------
# floorplan.mk : outlines and pin segments, written by floorplan.py
# ----------------------------------------------------------------------------
# Rerun 'make plan' once a placed partition leaves -2 to +4 points of its target.
#
# level        cells    flops  std+scan um2  macro um2  utilization
# emux_slice    56400   12786        9445.2     5617.9      52.832%
# emux_ingest   32736   13061        6984.3     1123.6      53.719%
# emux           5088    2120         970.9        0.0            -

export EMUX_SLICE_DIE_AREA  = 0 0 138.24 213.84
export EMUX_SLICE_CORE_AREA = 1.08 2.16 137.16 211.68
export EMUX_INGEST_DIE_AREA  = 0 0 281.664 58.32
export EMUX_INGEST_CORE_AREA = 1.08 2.16 280.584 56.16
export EMUX_DIE_AREA  = 0 0 596.16 304.56
export EMUX_CORE_AREA = 1.08 2.16 595.08 302.4

# Partition origins in the die, with orientation
export EMUX_ORIGIN_SLICE0  = 8.64 77.76 R0
export EMUX_ORIGIN_SLICE1  = 157.248 8.64 R0
export EMUX_ORIGIN_SLICE2  = 300.672 8.64 MY
export EMUX_ORIGIN_SLICE3  = 449.28 77.76 MY
export EMUX_ORIGIN_INGEST  = 157.248 233.28 R0

# Pin segments: edge, start and end in the partition's own frame
export EMUX_SLICE_PINS_OUT    = north 1.08 68.04
export EMUX_SLICE_PINS_FEED   = north 70.2 118.241
export EMUX_SLICE_PINS_IN     = north 118.241 137.16
export EMUX_SLICE_PINS_CTRL   = south 1.08 137.16
export EMUX_INGEST_PINS_FAB    = north 1.08 280.584
export EMUX_INGEST_PINS_FEED0  = west 21.6 56.16
export EMUX_INGEST_PINS_CFG    = west 2.16 20.52
export EMUX_INGEST_PINS_CTRL   = south 138.24 143.424
export EMUX_INGEST_PINS_FEED3  = east 2.16 56.16

# Channels: 10.368 um beside the ingest, 5.184 um between slices 1 and 2, 10.8 um below the ingest.
# North strip: 12.96 um over the ingest, 12.96 um over slices 0 and 3.
# Die aspect 1.96.
