# FLOORPLAN OF THE 1.0 GHZ GRADE
source $::env(SVU_FLOORPLAN_DIR)/floorplan.tcl

# The flow's floorplan step repairs setup before any stage has read the bar
# list. At 1.0 GHz that repair put about 27,000 RVT and xp cells into the
# grade, so the list is applied here, ahead of it.
set_dont_use $::env(DONT_USE_CELLS)
