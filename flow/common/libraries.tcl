# ==================================================================
# libraries.tcl
# Prints the slow timing views, macro last
# ==================================================================

source [file join [file dirname [info script]] platform.tcl]
puts [join [concat $slow_libs [list $macro_lib]] " "]
