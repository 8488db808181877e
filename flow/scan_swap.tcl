# Scan flops in place of the synthesized ones

set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {[$master isSequential] && ![$master isBlock]} {
      incr kept
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable

  # Until the chains are stitched, each scan input hangs on its own flop's
  # output. A shared tie cell made repair add one tie cell for every flop, and
  # this load is about the one that the stitched chain will add.
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "scan swap: $swapped flops swapped to scan flops, $kept other sequential cells kept"
