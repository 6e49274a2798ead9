# Slice clock pins, delayed to the mean of the top's flops

# The tree builder counts each slice's insertion from its timing view, which
# lies about 40 ps under the mean insertion of the slice's own sinks at SS, so
# the slices' flops were clocked that much ahead of the top's. Each slice pin
# gets buffers on its own leaf net, one at a time, until it arrives the
# slice's measured insertion ahead of the mean of the top's flops. This runs
# ahead of timing repair, which then sees the final tree.

proc column_late_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
    utl::error FLW 950 "no clock arrival at [get_full_name $pin] ($corner)"
  }
  return $late
}

proc column_delay_slice_pins {corner insertion buffer_cell {minimum 0}} {
  set block [ord::get_db_block]
  set flops {}
  set slices {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set pin [get_pins [$inst getName]/CLK]
      sta::redirect_string_begin
      report_arrival -scene $corner -digits 2 $pin
      set text [sta::redirect_string_end]
      if {[regexp {\(clk \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
        lappend flops $late
      }
    } elseif {$master eq "spm_slice"} {
      lappend slices [$inst getName]
    }
  }
  if {![llength $flops] || [llength $slices] != 4} {
    utl::error FLW 951 "found [llength $flops] flops on clk and [llength $slices] slices"
  }
  set target [expr {[tcl::mathop::+ {*}$flops] / [llength $flops] - $insertion}]
  puts [format "Slice clock pin target at %s: %.1f ps (flops' mean less %.1f ps)" $corner $target $insertion]

  # A pin stops within half a buffer of its target. A buffer and its wire
  # add about 40 ps at SS, and each pin's last step is measured as it goes.
  # A pin gets at least the minimum number of buffers, early or not.
  foreach slice $slices {
    set pin [get_pins $slice/clk]
    set latency [column_late_arrival $pin $corner]
    set start $latency
    set count 0
    set step 40.0
    while {$count < $minimum || ($target - $latency > $step / 2 && $count < 4)} {
      incr count
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
      estimate_parasitics -placement
      set before $latency
      set latency [column_late_arrival $pin $corner]
      set step [expr {$latency - $before}]
      if {$step <= 0} {
        utl::error FLW 952 "a buffer at $slice/clk did not delay it ($before to $latency ps)"
      }
    }
    puts [format "%s clock pin: %.1f ps, %d buffers, now %.1f ps (%+.1f)" \
      $slice $start $count $latency [expr {$latency - $target}]]
  }
}
