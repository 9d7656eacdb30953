# Abstract of the routed top, with the chip's reserved M7 tracks left open

set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [expr {[$die xMax] - $x0}]
set height [expr {[$die yMax] - $y0}]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect {x1 y1 x2 y2} {
  return "        RECT  [um [expr {$x1 - $::x0}]] [um [expr {$y1 - $::y0}]] [um [expr {$x2 - $::x0}]] [um [expr {$y2 - $::y0}]] ;"
}

set lines {}
lappend lines "VERSION 5.8 ;" {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" ""
lappend lines "MACRO rse_top" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN rse_top 0 0 ;" "  SIZE [um $width] BY [um $height] ;"

# Signal pins
set signals 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend lines "  PIN [$bterm getName]" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    lappend lines "    PORT"
    foreach box [$bpin getBoxes] {
      lappend lines "      LAYER [[$box getTechLayer] getName] ;" [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend lines "    END"
  }
  lappend lines "  END [$bterm getName]"
  incr signals
}

# Supply mesh
# The M8 bars and M9 straps of each rail are its pin, so the chip can join them anywhere.
foreach {name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    puts "handoff rse_top abstract failed: no $name net"
    exit 1
  }
  set shapes [dict create M8 {} M9 {}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {M8 M9}} {
        dict set shapes $layer [rect [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] 1
      }
    }
  }
  if {![dict size [dict get $shapes M8]] || ![dict size [dict get $shapes M9]]} {
    puts "handoff rse_top abstract failed: $name has no M8 or no M9 shapes"
    exit 1
  }
  lappend lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  dict for {layer rects} $shapes {
    lappend lines "      LAYER $layer ;" {*}[dict keys $rects]
    puts "handoff rse_top abstract: $name [dict size $rects] shapes on $layer"
  }
  lappend lines "    END" "  END $name"
}

# Obstructions
# M1 to M6 are the top's own. On M7 only every third track is left open, with room for a wire
# of the least width and its spacing on each side. The track positions are read from the top's
# own M7 grid, which holds the two free tracks of each group of three.
lappend lines "  OBS"
foreach name {M1 M2 M3 M4 M5 M6} {
  lappend lines "    LAYER $name ;" [rect $x0 $y0 [$die xMax] [$die yMax]]
}
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] first_free count period
lassign [$grid getGridPatternX 1] second_free
set pitch [expr {$second_free - $first_free}]
if {[$grid getNumGridPatternsX] != 2 || $period != 3 * $pitch} {
  puts "handoff rse_top abstract failed: the M7 grid is not two free tracks in three"
  exit 1
}
set reserved [expr {$first_free - $pitch}]
while {$reserved - $period >= $x0} {
  set reserved [expr {$reserved - $period}]
}
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
lappend lines "    LAYER M7 ;"
set left $x0
set open 0
for {set track $reserved} {$track <= [$die xMax]} {incr track $period} {
  if {$track - $reach > $left} {
    lappend lines [rect $left $y0 [expr {$track - $reach}] [$die yMax]]
  }
  set left [expr {$track + $reach}]
  incr open
}
if {$left < [$die xMax]} {
  lappend lines [rect $left $y0 [$die xMax] [$die yMax]]
}
lappend lines "  END" "END rse_top" "" "END LIBRARY"

set file [open $out.part w]
puts $file [join $lines \n]
close $file
file rename -force $out.part $out
puts "handoff rse_top abstract: [um $width] x [um $height] um, $signals signal pins, $open reserved M7 tracks open from x = [um [expr {$reserved - $x0}]] um every [um $period] um"
