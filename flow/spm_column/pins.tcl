# Top-level pin placement on the north and south edges

set block [ord::get_db_block]
set die [$block getDieArea]

# Sort keys
# North: port 0 at the west to port 3 at the east, clk and rst_n in the
# middle. Each port starts with its valids and credits, then its three token
# buses interleaved bit by bit (req, opd, pair).
# South: the scan chains of the west slices, the top chains, the ring, then
# the scan chains of the east slices, so each group faces its logic.
set control_order {req_valid req_credit opd_valid opd_credit pair_valid pair_credit}
set token_order {req opd pair}
set south_order {
  chain0 chain1 chain2 chain3 chain8 chain9 chain10 chain11 chain16 chain17 chain18 chain19
  scan_en ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data chain20
  chain4 chain5 chain6 chain7 chain12 chain13 chain14 chain15
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^p(\d)_(req|opd|pair)_token\[(\d+)\]$} $name -> port bus bit]} {
    lappend north [list [expr {$port * 1000 + 100 + $bit * 3 + [lsearch $token_order $bus]}] $name]
  } elseif {[regexp {^p(\d)_(\w+)$} $name -> port signal] && $signal in $control_order} {
    lappend north [list [expr {$port * 1000 + [lsearch $control_order $signal]}] $name]
  } elseif {$name eq "clk"} {
    lappend north [list 1500 $name]
  } elseif {$name eq "rst_n"} {
    lappend north [list 1501 $name]
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    set slot [lsearch $south_order chain$chain]
    lappend south [list [expr {$slot * 100 + ($direction eq "out")}] $name]
  } elseif {[regexp {^(\w+?)(\[\d+\])?$} $name -> base] && $base in $south_order} {
    set slot [lsearch $south_order $base]
    lappend south [list [expr {$slot * 100 + [bit_of $name]}] $name]
  } else {
    error "pins.tcl: port $name has no edge"
  }
}

# Placement along an edge
# Pins sit on every Nth M5 track, N as large as the span allows, centred on
# the span.
proc place_edge {pins low high y max_step} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  set usable {}
  foreach x [$grid getGridX] {
    if {$x >= [ord::microns_to_dbu $low] && $x <= [ord::microns_to_dbu $high]} {
      lappend usable $x
    }
  }
  set count [llength $pins]
  set step [expr {min($max_step, [llength $usable] / $count)}]
  if {$step < 2} {
    error "pins.tcl: $count pins do not fit between $low and $high um"
  }
  set first [expr {([llength $usable] - ($count - 1) * $step - 1) / 2}]
  set index $first
  foreach entry [lsort -integer -index 0 $pins] {
    set x [ord::dbu_to_microns [lindex $usable $index]]
    place_pin -pin_name [lindex $entry 1] -layer M5 -location [list $x $y] \
      -pin_size {0.024 0.288} -force_to_die_boundary
    incr index $step
  }
  puts "pins.tcl: [llength $pins] pins from [ord::dbu_to_microns [lindex $usable $first]] um, every $step M5 tracks"
}

set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
place_edge $north 0 $die_width $die_height 10

# The south pins stay within the spine.
set spine_low $::env(SLICE_WIDTH)
set spine_high [expr {$spine_low + $::env(SPINE_WIDTH)}]
place_edge $south $spine_low $spine_high 0 10
