# Scan chains ordered by clock leaf once the tree stands

# A shift hop between two flops on one leaf of the tree has about 17 ps of
# hold slack at FF, and one between two leaves loses the skew between them.
# The chains keep their flops, their first and last flop and their rough path
# through the layout, but each leaf's flops now follow one another, so that
# only one hop a leaf crosses to another one.
set block [ord::get_db_block]

# Scan inputs and outputs reached from a net, through the buffers that
# repairs put on it. Returns the SI pins and ports found, and the buffers
# passed on the way.
proc column_scan_loads {net} {
  set pins {}
  set ports {}
  set buffers {}
  set work [list $net]
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "OUTPUT"} { lappend ports [$term getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [$output getNet]
          }
        }
      }
    }
  }
  return [list $pins $ports $buffers]
}

proc column_trace_chain {block chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  lassign [column_scan_loads [$term getNet]] pins ports passed
  if {[llength $pins] != 1} {
    utl::error FLW 941 "scan_in\[$chain\] reaches [llength $pins] scan inputs"
  }
  set order {}
  set buffers {}
  while {1} {
    set flop [[lindex $pins 0] getInst]
    if {$flop in $order} {
      utl::error FLW 942 "scan chain $chain loops at [$flop getName]"
    }
    lappend order $flop
    lassign [column_scan_loads [[$flop findITerm QN] getNet]] pins ports passed
    lappend buffers {*}$passed
    if {"scan_out\[$chain\]" in $ports} {
      if {[llength $pins]} {
        utl::error FLW 943 "scan chain $chain goes on past scan_out at [$flop getName]"
      }
      return [list $order $buffers]
    }
    if {[llength $pins] != 1} {
      utl::error FLW 944 "scan chain $chain breaks after [$flop getName] ([llength $pins] scan inputs follow)"
    }
  }
}

set moved 0
set dropped 0
foreach chain {16 17 18 19 20} {
  lassign [column_trace_chain $block $chain] order buffers
  set head [lindex $order 0]
  set tail [lindex $order end]
  set middle [lrange $order 1 end-1]

  # Leaf groups in the order of their mean place along the old chain
  set groups {}
  set index 0
  foreach flop $middle {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0.0
    foreach member $members { set sum [expr {$sum + [lindex $member 0]}] }
    lappend ranked [list [expr {$sum / [llength $members]}] $members]
  }
  set new_order [list $head]
  foreach group [lsort -real -index 0 $ranked] {
    foreach member [lindex $group 1] { lappend new_order [lindex $member 1] }
  }
  lappend new_order $tail

  # Each scan input goes straight to the output of the flop before it
  set hops_before 0
  set hops_after 0
  for {set position 1} {$position < [llength $order]} {incr position} {
    set before [lindex $order [expr {$position - 1}]]
    set after [lindex $new_order [expr {$position - 1}]]
    if {[[$before findITerm CLK] getNet] ne [[[lindex $order $position] findITerm CLK] getNet]} { incr hops_before }
    if {[[$after findITerm CLK] getNet] ne [[[lindex $new_order $position] findITerm CLK] getNet]} { incr hops_after }
  }
  for {set position 1} {$position < [llength $new_order]} {incr position} {
    set flop [lindex $new_order $position]
    set source [[[lindex $new_order [expr {$position - 1}]] findITerm QN] getNet]
    set input [$flop findITerm SI]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      incr moved
    }
  }

  # Buffers left with no load go, and with them any before them
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach buffer [lsort -unique $buffers] {
      set output ""
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
      }
      set loads 0
      if {$output ne "NULL" && $output ne ""} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$output getBTerms]]
      }
      if {$loads} {
        lappend kept $buffer
        continue
      }
      odb::dbInst_destroy $buffer
      if {$output ne "NULL" && $output ne ""} { odb::dbNet_destroy $output }
      incr dropped
      set changed 1
    }
    set buffers $kept
  }
  puts [format "Scan chain %d: %d flops, %d hops between leaves before, %d after" \
    $chain [llength $order] $hops_before $hops_after]
}
puts "Scan inputs moved: $moved, buffers dropped: $dropped"
