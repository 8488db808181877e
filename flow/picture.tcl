# Picture of a placed level, supply wires left out
# Cells are drawn only from about two pixels a row, so the picture is made at
# twice the size wanted and scaled down afterwards.

foreach lef [concat $::env(KIT_LEFS) $::env(TILE_LEF)] {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $::env(PICTURE)
