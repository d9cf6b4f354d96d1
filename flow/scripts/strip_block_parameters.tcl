# Drop the parameter lists that synthesis writes on black-box instances.
# Usage: tclsh strip_block_parameters.tcl NETLIST MODULE
# The hardened block is instantiated without overrides, but the front end
# writes its elaborated parameters onto the black box, and OpenSTA's reader
# rejects parameters on a module that only has a Liberty or LEF view.

lassign $argv netlist module

set file [open $netlist r]
set text [read $file]
close $file

set pattern "(\n\\s*$module)\\s+#\\(\[^;\]*?\\)\\s*\\)(\\s+\[A-Za-z_\\\\\])"
set count [regsub -all $pattern $text "\\1\\2" text]

set file [open $netlist w]
puts -nonewline $file $text
close $file

puts "strip_block_parameters: $count instances of $module in $netlist"
if {$count == 0} {
  exit 1
}
