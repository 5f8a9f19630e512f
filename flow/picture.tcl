# Layout picture

set kit $::env(FLOW_KIT)
read_lef $kit/tech.lef
foreach lef [lsort [glob $kit/cells/*.lef $kit/macros/*.lef]] {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

# Draw cells, macros, pins and the clock trunk on M6 and M7, without fill or the power grid
# Cell outlines are left out below about four pixels a micron, which sets the width.
set die [[ord::get_db_block] getDieArea]
set width [expr {int(ceil(4.5 * [$die dx] / [[ord::get_db_tech] getDbUnitsPerMicron]))}]
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M8 Layers/M9
                 Nets/Signal Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $::env(FLOW_PICTURE)
