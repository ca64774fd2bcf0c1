# ============================================================================
# report.tcl : stage checks and timing summaries
# ============================================================================

# ----------------------------------------------------------------------------
# Checks that stop a stage
# ----------------------------------------------------------------------------

proc require_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock]} {
    error "unconstrained endpoints or unclocked registers"
  }
}

proc require_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lindex $open 0]"
  }
}

# ----------------------------------------------------------------------------
# Summaries
# ----------------------------------------------------------------------------

# Worst and total negative slack for each capture clock, with the
# set_max_delay crossings apart.
proc report_clock_slack {file side} {
  set worst {}
  set total {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path is_path_delay]} {
      set group crossings
    } else {
      set clock [get_property $path endpoint_clock]
      set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
    if {![dict exists $total $group]} {
      dict set total $group 0.0
    }
    dict set total $group [expr {[dict get $total $group] + min(0.0, $slack)}]
  }
  set stream [open $file a]
  puts $stream [format "%-12s %-6s %10s %12s" group check wns_ps tns_ps]
  foreach group [lsort [dict keys $worst]] {
    puts $stream [format "%-12s %-6s %10.1f %12.1f" $group $side [dict get $worst $group] [dict get $total $group]]
  }
  close $stream
}

proc report_vt_share {file} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  set stream [open $file w]
  dict for {vt count} $counts {
    puts $stream [format "%-6s %7d  %5.1f%%" [dict get {L LVT R RVT SL SLVT} $vt] $count [expr {100.0 * $count / $total}]]
  }
  puts $stream [format "%-6s %7d" total $total]
  close $stream
}

# Every path between rx_clk and core_clk must fall under a set_max_delay.
proc require_bounded_crossings {clocks file} {
  set open {}
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} continue
      foreach path [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 1000 -endpoint_path_count 1] {
        if {![$path is_path_delay]} {
          lappend open "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
      }
    }
  }
  set stream [open $file w]
  puts $stream [join $open \n]
  close $stream
  if {[llength $open]} {
    error "[llength $open] crossing paths without a bound, see $file"
  }
}

# Clock arrival at the registers of each clock, and the worst slew at their
# clock pins. Needs a session with one corner and the SDC's at_mean_arrival.
proc report_clock_arrivals {file} {
  set stream [open $file a]
  puts $stream [format "\n%-12s %7s %9s %9s %9s %9s %9s" clock sinks min_ps mean_ps max_ps skew_ps slew_ps]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    set slew 0.0
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        lappend times [sta::time_sta_ui $time]
      }
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $stream [format "%-12s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock [llength $times] $low $mean $high [expr {$high - $low}] $slew]
  }
  close $stream
}
