source $::env(SVU_FLOW_SCRIPTS)/spare_cells.tcl
source $::env(SVU_FLOW_SCRIPTS)/global_place_hook.tcl
