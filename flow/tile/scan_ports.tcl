# ==================================================================
# scan_ports.tcl
# Dead tie-off buffers removed, scan outputs buffered
# ==================================================================

# Timing-driven placement buffers the tie-off of the unstitched SI
# pins. Once the chains are stitched those buffers drive nothing.
set block [ord::get_db_block]
source flow/common/dead_cells.tcl

# The last flop of a chain also feeds its own logic, so each scan
# output gets a buffer of its own next to its pin.
set buffer_master [[ord::get_db] findMaster $scan_out_buffer]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$bit]
    set port_net [odb::dbNet_create $block scan_out_port_$bit]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    set core [$block getCoreArea]
    set x [expr {[$core xMax] - [$buffer_master getWidth]}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
global_connect
