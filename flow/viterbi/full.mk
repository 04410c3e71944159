# The core holds the four SRAMs, two to an edge, with their pin edges facing a
# band of standard-cell rows between them (runs/viterbi-block). Its area is the
# SRAMs and the expected placed cells over 0.65.
export DIE_AREA      = 0 0 1672.32 425.88
export CORE_AREA     = 20.16 20.16 1652.16 405.72
export PLACE_DENSITY = 0.60

# Ports only where the band reaches the sides.
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:* -exclude left:0-100 -exclude left:326-426 -exclude right:0-100 -exclude right:326-426
