# ============================================================================
# keepouts.tcl : placement blockages over macros and their halos
# ============================================================================

# The rows under each halo are cut later, which legalization respects but
# global placement does not. A placement blockage over every macro and its
# halo keeps global placement out as well. It is added after the macro placer
# has run, since that tool counts blockages against the cells' area.
set block [ord::get_db_block]
set core  [$block getCoreArea]

set keepout_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set keepout_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keepout_x, [$core xMin])}] \
    [expr {max([$box yMin] - $keepout_y, [$core yMin])}] \
    [expr {min([$box xMax] + $keepout_x, [$core xMax])}] \
    [expr {min([$box yMax] + $keepout_y, [$core yMax])}]
}
