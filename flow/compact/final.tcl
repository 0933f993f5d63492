# ==============================================================================
# final.tcl  Compact database, DEF, netlist and reports after its ECO
# ==============================================================================

set eco_name ulsc_compact
source eco/final.tcl
