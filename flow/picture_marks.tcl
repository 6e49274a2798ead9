# Marked cells in a layout picture

# The picture is drawn without a window, where nothing can be selected, so
# each marked cell gets a placement blockage 2 um wider than itself in the
# picture's own copy of the layout. Spare cells share one box for each group.
# The patterns are a list, such as the used spares' names. Returns the display
# options that show the boxes with the routing left out.
proc picture_mark {patterns} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  set marked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    regexp {^spare_g\d+} $name name
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $name]} {
      lassign [dict get $boxes $name] x_low y_low x_high y_high
      set corners [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
        [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    }
    dict set boxes $name $corners
    incr marked
  }
  if {!$marked} { utl::error FLW 991 "no instance matches $patterns" }

  dict for {name corners} $boxes {
    lassign $corners x_low y_low x_high y_high
    odb::dbBlockage_create $block [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
      [expr {$x_high + $margin}] [expr {$y_high + $margin}]
  }
  puts "marked $marked instances in [dict size $boxes] boxes"
  return [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Blockages/Placement true}]
}
