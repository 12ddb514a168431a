source $::env(SCRIPTS_DIR)/synth.tcl

# OpenSTA reads no signed ports, and a gate netlist has no use for them
set netlist $::env(RESULTS_DIR)/1_2_yosys.v
set stream [open $netlist]
set text [read $stream]
close $stream
regsub -all -line {^(\s*(?:input|output|inout|wire))\s+signed\s} $text {\1 } text
set stream [open $netlist w]
puts -nonewline $stream $text
close $stream
