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

# Clock gates that synthesis made from enables have their test enable tied
# low. Each is joined to test_mode, as the gates of the RTL are, so that scan
# shift opens them; the tie cells left without a load go.
set test_port [$block findBTerm test_mode]
if {$test_port eq "NULL" || [$test_port getNet] eq "NULL"} {
  error "scan_swap.tcl: no test_mode port for the clock gates"
}
set test_net [$test_port getNet]
set joined 0
set ties_removed 0
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { lappend gates $inst }
}
foreach inst $gates {
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if {$net eq $test_net} continue
  if {$net eq "NULL"} {
    error "scan_swap.tcl: clock gate [$inst getName] has an open test enable"
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
  }
  if {$tie eq "" || [[$tie getMaster] getName] ne "sg13g2_tielo"} {
    error "scan_swap.tcl: clock gate [$inst getName] has its test enable on [$net getName], not on a low tie"
  }
  $sce disconnect
  $sce connect $test_net
  incr joined
  if {[$net getITermCount] == 1} {
    foreach iterm [$tie getITerms] { $iterm disconnect }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $tie
    incr ties_removed
  }
}
puts "scan_swap.tcl: $joined clock gates of synthesis joined to test_mode, $ties_removed tie cells removed"
