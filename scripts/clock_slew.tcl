# Clock slew at the top's register clock pins at one corner, on the routed top and its parasitics
# (sign-off reads the limit at TT; this reads each corner alike)

foreach name {READING_CORNER READING_LIBERTY READING_TILE_LIBERTY READING_DB READING_SPEF READING_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "missing setting: $name"
    exit 1
  }
}
set corner $::env(READING_CORNER)
define_corners $corner
foreach liberty $::env(READING_LIBERTY) {
  read_liberty -corner $corner $liberty
}
read_liberty -corner $corner $::env(READING_TILE_LIBERTY)
read_db $::env(READING_DB)
read_spef $::env(READING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(READING_SDC)
set worst 0.0
set worst_pin ""
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    puts "clock slew: no slew at [get_full_name $pin]"
    exit 1
  }
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  puts "clock slew: no register clock pins"
  exit 1
}
puts [format "clock slew %s: %.1f ps at most over %d register clock pins, at %s" $corner $worst $count $worst_pin]
