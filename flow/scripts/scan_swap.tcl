# -----------------------------------------------------------------------------
# scan_swap.tcl : every flop becomes its mux-D scan twin
# -----------------------------------------------------------------------------
# Runs after the floorplan and before the power grid, on which the swap of a
# placed design has failed. The scan inputs stay open until stitching.

set twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
set enable      [$enable_port getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# The twins have two more pins, so each flop is rebuilt under its own name
# with its connections carried over.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name  [$inst getName]
  set twin  [$db findMaster [dict get $twins $master]]
  set nets  [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable
  incr swapped
}
puts "scan_swap.tcl: $swapped flops swapped for scan twins"
