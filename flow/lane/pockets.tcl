# Rows and tap cells are taken out of the pockets that the macro placement blocked, since the
# detailed placer refuses fixed cells under a blockage.
set block [ord::get_db_block]
set pockets {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    lappend pockets [$blockage getBBox]
  }
}

proc inside {box pocket} {
  expr {[$box xMin] >= [$pocket xMin] && [$box xMax] <= [$pocket xMax] \
    && [$box yMin] >= [$pocket yMin] && [$box yMax] <= [$pocket yMax]}
}

set rows 0
set taps 0
foreach pocket $pockets {
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $pocket]} {
      odb::dbRow_destroy $row
      incr rows
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [inside [$inst getBBox] $pocket]} {
      odb::dbInst_destroy $inst
      incr taps
    }
  }
}
utl::info FLW 941 "[llength $pockets] pockets cleared of $rows rows and $taps tap cells"
