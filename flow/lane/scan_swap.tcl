# Scan flops in place of the plain ones, before anything is placed
set block [ord::get_db_block]
set db [ord::get_db]

# Each flop has a scan twin of the same drive and threshold voltage, with only QN as output.
# The twin has two pins more, which swapMaster refuses, so the flop is built again under its
# own name and joined to the same nets.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "the lane has no scan_en port"
}
set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    if {[regexp {^DFF} $master]} {
      lappend left_plain "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "no scan twin for $master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $left_plain]} {
  utl::error FLW 923 "flops without a scan twin: [lrange $left_plain 0 9]"
}
utl::info FLW 924 "$swapped flops swapped for scan flops"
