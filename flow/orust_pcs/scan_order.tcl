# ============================================================================
# scan_order.tcl : top scan order that keeps clock gate groups together
# ============================================================================

# The top's correction table has a clock gate for each row. The snake of
# the partition's stitching is wrapped so that each gate's flops form one
# stretch of the chain, in a snake of their own: hops inside a stretch then
# stay behind one gate, and a chain crosses between gates only at the ends
# of a stretch.
rename snake_order snake_order_plain

proc gated_groups {flops} {
  set groups {}
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getName] eq "GCLK"} {
        dict lappend groups [$net getName] $inst
      }
    }
  }
  return $groups
}

# Each group stands in the snake as its member nearest the group's centre.
proc snake_order {flops column_width} {
  set stretches {}
  set members_of {}
  dict for {net members} [gated_groups $flops] {
    set xs [lmap inst $members {lindex [inst_center $inst] 0}]
    set ys [lmap inst $members {lindex [inst_center $inst] 1}]
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                     [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set nearest [lindex [lsort -integer -command [list apply {{centre a b} {
      expr {[distance [inst_center $a] $centre] - [distance [inst_center $b] $centre]}
    }} $centre] $members] 0]
    dict set stretches [$nearest getName] [snake_order_plain $members [expr {$column_width / 2}]]
    foreach inst $members {
      dict set members_of [$inst getName] 1
    }
  }

  set items {}
  foreach inst $flops {
    if {![dict exists $members_of [$inst getName]] || [dict exists $stretches [$inst getName]]} {
      lappend items $inst
    }
  }

  set order {}
  foreach inst [snake_order_plain $items $column_width] {
    if {![dict exists $stretches [$inst getName]]} {
      lappend order $inst
      continue
    }
    set stretch [dict get $stretches [$inst getName]]
    if {[llength $order]} {
      set here [inst_center [lindex $order end]]
      if {[distance [inst_center [lindex $stretch end]] $here] < [distance [inst_center [lindex $stretch 0]] $here]} {
        set stretch [lreverse $stretch]
      }
    }
    lappend order {*}$stretch
  }
  return $order
}
