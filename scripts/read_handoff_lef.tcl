# Read-back of one level's abstract in OpenROAD, with its netlist linked from LEF

set root $::env(READ_ROOT)
set level $::env(READ_LEVEL)
set folder $root/$level

proc fail {reason} {
  global level
  puts "read $level lef: FAIL ($reason)"
  exit 1
}

foreach file [list $level.lef $level.v] {
  if {![file readable $folder/$file]} {
    fail "no $folder/$file"
  }
}

# Kit and tile abstracts, then the netlist
# Cells linked from LEF alone have no Liberty, which OpenROAD notes for each
# master, so that note is silenced.
suppress_message ORD 2011
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
if {$level eq "mlse_top"} {
  read_lef $root/mlse_tile/mlse_tile.lef
}
read_verilog $folder/$level.v
link_design $level

set block [ord::get_db_block]
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mlse_tile"} {
    incr tiles
  }
}
if {$level eq "mlse_top" && !$tiles} {
  fail "no instance of mlse_tile in $level.v"
}

# The level's own abstract against the netlist's ports
read_lef $folder/$level.lef
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$level.lef holds no macro $level"
}
if {[$master getType] ne "BLOCK"} {
  fail "$level.lef gives $level the class [$master getType], not BLOCK"
}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set pins [$mterm getName] [$mterm getIoType]
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
}
set differences {}
dict for {name direction} $ports {
  if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
    lappend differences $name
  }
}
dict for {name direction} $pins {
  if {![dict exists $ports $name]} {
    lappend differences $name
  }
}
if {[llength $differences]} {
  fail "$level.lef and $level.v differ at [llength $differences] pins, such as [lrange $differences 0 3]"
}
if {[lsort $supplies] ne {VDD VSS}} {
  fail "$level.lef has the supply pins [lsort $supplies], not VDD and VSS"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "read %s lef: %s %.3f x %.3f um, %d signal pins and VDD, VSS, all in %s.v%s" $level $level \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [dict size $pins] \
  $level [expr {$tiles ? ", linked with $tiles mlse_tile from mlse_tile.lef" : ""}]]
puts "read $level lef: pass"
