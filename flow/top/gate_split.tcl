# Clock gates on port enables, split by location ahead of the tree

# A gate whose enable starts at an input port has only what the port budget leaves, counted
# from the registers' mean clock arrival. With 500 or more registers spread down the spine, the
# tree below one gate is about 250 ps deep, so its clock pin sees the edge that much ahead of
# the mean. We give each group of nearby registers a copy of the gate, so that each copy drives
# a shallow branch and is clocked later.
set block [ord::get_db_block]
set group_limit $::env(GATE_SPLIT_SINKS)
set gate_master [[ord::get_db] findMaster $::env(GATE_SPLIT_CELL)]

# Walk back from the enable through logic, stopping at registers and ports
proc port_enabled {gate} {
  set seen [dict create]
  set nets [list [[$gate findITerm ENA] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$net getSigType] ne "CLOCK"} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return 0
}

# Cut a group across its longer side, in proportion to the copies that each part gets, until
# each part is small enough
proc split_sinks {sinks limit} {
  set count [llength $sinks]
  set parts [expr {($count + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -command [list compare_sinks $axis] $sinks]
  set cut [expr {$count * ($parts / 2) / $parts}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_sinks [lrange $sorted $cut end] $limit]]
}

proc compare_sinks {axis a b} {
  set pa [lindex [[$a getInst] getLocation] $axis]
  set pb [lindex [[$b getInst] getLocation] $axis]
  return [expr {$pa - $pb}]
}

# A gate that is the source of a generated clock keeps its one output
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set split_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  if {"[string map {\\ {}} [$gate getName]]/GCLK" in $clock_sources} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] <= $group_limit || ![port_enabled $gate]} {
    continue
  }

  set groups [split_sinks $sinks $group_limit]
  $gate swapMaster $gate_master
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach sink $group {
      lassign [[$sink getInst] getLocation] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]

    # The first group keeps the gate and its net
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_split$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "gate split: [$gate getName] [llength $sinks] registers in [llength $groups] groups"
  incr split_count
}
puts "gate split: $split_count gates split"

global_connect
detailed_placement
