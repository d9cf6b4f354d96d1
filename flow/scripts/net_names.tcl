# NET NAMES
# A net that bears a port's name without being on that port. Scan stitching
# moves a port to the last flop of its chain, and port buffering and repair
# then leave the flop's own net with the port's name while the port hangs on
# another. The database is right, but a written netlist reads that name as
# the port: in the head's, the last flop of chains 0 to 3 drove scan_out
# besides the port's buffer, and the shared name closed four loops. Each such
# net gets a name of its own; nothing is moved or routed.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq $net} {
    continue
  }
  set index 0
  while {[$block findNet "${name}_net$index"] ne "NULL"} {
    incr index
  }
  $net rename "${name}_net$index"
  puts "net names: $name renamed ${name}_net$index"
  incr renamed
}
# What is left must be clean.
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    error "net [$net getName] still bears the name of a port it is not on"
  }
}
puts "net names: $renamed nets renamed"
write_db $::env(OUTPUT_DB)
