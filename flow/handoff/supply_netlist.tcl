# ==================================================================
# supply_netlist.tcl
# Routed netlist with supply pins, from the final DEF
# ==================================================================

# Run from the repository's root with DESIGN, DEF and NETLIST, besides
# what setup.tcl reads. The final stage writes the netlist without
# supply pins; this one leaves out the same cells, so that the two list
# the same instances.
source flow/handoff/setup.tcl

if {$design eq "rbf_top"} {
    read_memory_views
    read_tile_views
}
read_def $::env(DEF)

# Taps, decaps and fillers have no function and no timing view.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical_only $::env(NETLIST)
