# ==============================================================================
# views.tcl  Hand-off views of one revision, one corner a session
# ==============================================================================

source flow/lib.tcl

set ::clock_tree_built 1
set revision $::env(REVISION)
set view_dir $::env(VIEW_DIR)
set work_dir $view_dir/work
set corner   $::env(VIEW_CORNER)
file mkdir $work_dir

# ------------------------------------------------------------------------------
# Kit views and database
# ------------------------------------------------------------------------------

# A timing model's session loads its own corner alone, so that no arc can take another corner's delays
if {$corner eq ""} {
    read_views {slow typical fast}
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(VIEW_DB)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if {$corner eq ""} {
    # Abstract and netlists
    write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
    write_verilog -remove_cells $::env(FILL_CELLS) $view_dir/$revision.v
    write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $view_dir/${revision}_power.v

    # Extraction drops the router's patches, so nothing is written from the database after it
    extract_corners
    file delete $view_dir/parasitics/nominal.spef

    # Port budgets count from the mean clock arrival, with wires, at every corner
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $view_dir/$revision.sdc
} else {
    # Timing model
    read_spef $view_dir/parasitics/$corner.spef
    read_sdc $work_dir/model.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${revision}_$::env([string toupper $corner]_CORNER) $work_dir/model_$corner.lib
}
