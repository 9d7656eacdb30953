# Lane power grid: M1 and M2 rails, M5 straps that are the partition's supply pins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails and straps
# The top reaches the lane only through the M5 straps, from its M8 and M9 mesh by stacked
# vias, so the straps run the full height of the lane, over the macros too.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The VSS straps stand half a pitch from the VDD straps rather than beside them. The stacks
# down to the rails take M2 and M4 tracks, and with both rails' stacks in one column the
# horizontal wires across the middle of the lane overflowed there (run rse_lane-16).
set pitch $::env(LANE_STRAP_PITCH)
set strap_offset 1.5
set strap_width 0.12
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing [expr {$pitch / 2 - $strap_width}] \
  -pitch $pitch -offset $strap_offset -extend_to_boundary

# A tag macro is only 14.6 um wide, so the straps of one rail can miss its middle by 2.7 um,
# and its supply then runs that far along its own thin M4 bars: 0.9% of drop, against 0.8% for
# the whole lane. Each rail whose straps miss a tag macro's middle by more than 1 um gets one
# more strap there, at the middle or beside the other rail's strap. A pair over the middle, as
# before the straps were spread, overlapped a regular strap and the grid lost straps over two
# tag macros (run rse_lane-17: 0.89% of drop).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set middles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    set box [$inst getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}

# Positions are strap centres. The grid puts the ground strap at the offset and the supply
# strap half a pitch further.
set straps [dict create VDD {} VSS {}]
foreach net {VSS VDD} first [list $strap_offset [expr {$strap_offset + $pitch / 2}]] {
  for {set x [expr {$core_left + $first}]} {$x + $strap_width / 2 <= $core_right} {set x [expr {$x + $pitch}]} {
    dict lappend straps $net $x
  }
}

# The grid drops an added strap that stands closer than about 0.24 um to the other rail's
# strap (0.14 um was dropped and 0.24 um kept), so the added straps keep 0.25 um clear.
set strap_gap 0.25

proc strap_is_clear {x straps width gap} {
  foreach other [concat {*}[dict values $straps]] {
    if {abs($x - $other) < $width + $gap} {
      return 0
    }
  }
  return 1
}

proc nearest_strap {middle xs} {
  set best {}
  foreach x $xs {
    if {$best eq {} || abs($x - $middle) < abs($best - $middle)} {
      set best $x
    }
  }
  return $best
}

foreach middle [lsort -real -unique $middles] {
  foreach net {VDD VSS} {
    if {abs([nearest_strap $middle [dict get $straps $net]] - $middle) <= 1.0} {
      continue
    }
    set other [nearest_strap $middle [concat {*}[dict values $straps]]]
    set toward [expr {$other < $middle ? 1 : -1}]
    set step [expr {$strap_width + $strap_gap + 0.005}]
    set candidates [list $middle [expr {$other + $toward * $step}] [expr {$other - $toward * $step}]]
    set placed 0
    foreach x $candidates {
      if {[strap_is_clear $x $straps $strap_width $strap_gap]} {
        add_pdn_stripe -grid lane -layer M5 -width $strap_width -pitch $pitch -nets $net \
          -offset [expr {$x - $core_left}] -number_of_straps 1 -extend_to_boundary
        puts "lane grid: $net strap at x = [format %.3f $x] um over the tag macro at [format %.3f $middle] um"
        dict lappend straps $net $x
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 912 "no room for a $net strap over the tag macro at x = $middle um"
    }
  }
}

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# SRAM supply pins
# The macros' VDD and VSS pins are M4 bars across their full width, so each strap above a
# macro lands on every bar it crosses.
# These vias share their definition with the stacks above, whose M4 pads are one width tall.
# With the stacks' pads put on the tracks, the macro vias got a definition of their own, as
# tall as the bar (four widths), and the top's design rule check, which sees the macros without
# their bars, read each of them as an M4.W.3 fault (run rse_top-18).
define_pdn_grid -name sram -macro -cells {fakeram7_64x256 fakeram7_64x28} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
