# ==================================================================
# libraries.tcl
# Prints the slow timing views, macro last
# ==================================================================

# With the argument sram, the SRAM-flavour views that the top uses too.
set use_sram_flavour [expr {[lindex $argv 0] eq "sram"}]
source [file join [file dirname [info script]] platform.tcl]
puts [join [concat $slow_libs [list $macro_lib]] " "]
