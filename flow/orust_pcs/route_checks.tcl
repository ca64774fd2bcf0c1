# ============================================================================
# route_checks.tcl : checks on a routed orust_pcs database
# ============================================================================

# Fails unless every signal net with two or more pins has wires. A detailed
# route can end with no violations and yet have left nets without wires
# (run top_eco_kept_guides_cleared wrote back wires for 175 of 42,494 nets
# and reported 0 violations), and the router's violation count does not
# see that.
proc require_signal_wires {block} {
  set unwired {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr nets
    if {[$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} {
    error "[llength $unwired] of $nets signal nets have no wires, first [lrange $unwired 0 4]"
  }
  puts "route check: all $nets signal nets with two or more pins have wires"
}

# Signal nets whose wires break inside one of their own pins. The detailed
# router cuts a straight wire where two of its routing windows meet and
# writes the far piece with a truncated end. Where such a cut falls on a
# pin of the net (a scan flop's SE or SI strip on M2, which the net's wire
# runs along), a later incremental route takes the end for a pin
# connection, and a window that holds the end but none of the pin's access
# points stops with DRT-1231.
proc nets_split_on_pins {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue

    # Segments, truncated ends and via points of the net's wire
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set layer    ""
    set previous ""
    set segments {}
    set ends     {}
    set vias     {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer    [[$decoder getLayer] getName]
        set previous ""
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y extension
          if {$extension == 0} {
            lappend ends [list $layer $x $y]
          }
        } else {
          lassign [$decoder getPoint] x y
        }
        if {$previous ne "" && $previous ne [list $x $y]} {
          lappend segments [list $layer {*}$previous $x $y]
        }
        set previous [list $x $y]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        lappend vias $previous
        set bottom [[$via getBottomLayer] getName]
        set layer  [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
    }

    # A cut is a truncated end, away from any via, where two segments of
    # the same direction meet
    foreach end $ends {
      lassign $end end_layer x y
      if {[list $x $y] in $vias} continue
      set horizontal 0
      set vertical   0
      foreach segment $segments {
        lassign $segment segment_layer x0 y0 x1 y1
        if {$segment_layer ne $end_layer} continue
        if {$x < min($x0, $x1) || $x > max($x0, $x1) || $y < min($y0, $y1) || $y > max($y0, $y1)} continue
        if {$y0 == $y1} {
          incr horizontal
        } else {
          incr vertical
        }
      }
      if {$horizontal < 2 && $vertical < 2} continue

      set on_pin 0
      foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer box
          if {[$shape_layer getName] eq $end_layer && $x >= [$box xMin] && $x <= [$box xMax]
              && $y >= [$box yMin] && $y <= [$box yMax]} {
            set on_pin 1
          }
        }
      }
      if {$on_pin} {
        lappend found $net
        break
      }
    }
  }
  return $found
}
