# ==============================================================================
# scan_replace.tcl : swap every plain flop for its scan flop
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Scan enable and tie cell
# ------------------------------------------------------------------------------
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 911 "No scan enable port $::env(SCAN_ENABLE_PORT)."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin    [lindex $::env(TIELO_CELL_AND_PORT) 1]

# ------------------------------------------------------------------------------
# Plain flops
# ------------------------------------------------------------------------------
# DFFHQN and DFFLQN have scan twins of the same drive (SDFH, SDFL) with the
# same CLK, D and QN pins, so only SE and SI are new.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge suffix]} {
    lappend flops [list [$inst getName] SDF$edge$suffix]
  }
}
set flops [lsort -dictionary -index 0 $flops]

foreach master_name [lsort -unique [lmap flop $flops {lindex $flop 1}]] {
  if {[$db findMaster $master_name] eq "NULL"} {
    utl::error FLW 912 "No scan flop $master_name in the libraries."
  }
}

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------
# SI is tied low until the chains are stitched. One tie cell serves up to
# eight flops of one module, taken in name order, so that the tie nets stay
# short without a tie cell for every flop.
set group_size  8
set tie_count   0
set group_fill  $group_size
set group_scope ""

foreach flop $flops {
  lassign $flop name scan_name
  set inst [$block findInst $name]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus $status
  }
  [$scan_inst findITerm SE] connect $enable_net

  set scope [file dirname $name]
  if {$group_fill == $group_size || $scope ne $group_scope} {
    set tie_name [expr {$scope eq "." ? "" : "$scope/"}]scan_tie_$tie_count
    set tie_inst [odb::dbInst_create $block $tie_master $tie_name]
    set tie_net  [odb::dbNet_create $block $tie_name]
    [$tie_inst findITerm $tie_pin] connect $tie_net
    set group_fill  0
    set group_scope $scope
    incr tie_count
  }
  [$scan_inst findITerm SI] connect $tie_net
  incr group_fill
}

utl::report "Replaced [llength $flops] flops by scan flops, SI tied low by $tie_count tie cells."
