# -----------------------------------------------------------------------------
# netlist_dump.tcl : instances and nets of a layout, as TSV, for
# scripts/cell_origins.py
# -----------------------------------------------------------------------------
# Reads a DEF with its LEFs and writes two files:
#   DUMP_DIR/instances.tsv  name, master, x, y (um, centre), area (um2)
#   DUMP_DIR/pins.tsv       net, instance (or PIN for a port), pin, direction
# Supply nets are left out.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "netlist_dump: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

set def  [need DUMP_DEF]
set lefs [need DUMP_LEFS]
set out  [need DUMP_DIR]

foreach lef $lefs {
  if {![file exists $lef]} {
    puts "netlist_dump: FAIL, no LEF $lef"
    exit 1
  }
  read_lef $lef
}
if {![file exists $def]} {
  puts "netlist_dump: FAIL, no DEF $def"
  exit 1
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
file mkdir $out

set fh [open $out/instances.tsv w]
puts $fh "name\tmaster\tx\ty\tarea"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  puts $fh [format "%s\t%s\t%.2f\t%.2f\t%.4f" [$inst getName] [$master getName] $x $y $area]
  incr count
}
close $fh

set fh [open $out/pins.tsv w]
puts $fh "net\tinstance\tpin\tdirection"
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  incr nets
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    puts $fh "[$net getName]\t[[$iterm getInst] getName]\t[$mterm getName]\t[$iterm getIoType]"
  }
  foreach bterm [$net getBTerms] {
    puts $fh "[$net getName]\tPIN\t[$bterm getName]\t[$bterm getIoType]"
  }
}
close $fh
puts "netlist_dump: $count instances, $nets nets written to $out"
