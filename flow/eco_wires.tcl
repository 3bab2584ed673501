# The routed wires of the block, written to DEF and read back, for the ECO's route (flow/eco.tcl)
#
# The router reads a wire's path segments from the database at the layer's own width, and leaves
# the width of a non-default rule out: the clock trunk's M6 and M7 wires, 160 nm wide under the
# trunk rule, are seen 32 nm wide. The ECO's route on runs 25 and 26 laid signal wires beside
# them at the spacing of a narrow wire, and sign-off's routing check, which holds the trunk to
# the spacing of its width, found 356 and 282 spacing misses there that the router had not
# counted. So each path segment of a net with a non-default rule is given a rectangle of the
# rule's width, which the router reads as part of the net's metal. The trunk's nets are written
# FIXED, so that the router keeps their wires: on run 26 it took up and laid again parts of
# clk_trunk_28_net and clk_branch_97_net beside the ECO's nets, and left the first open.

proc eco_wires_through_def {block} {
  set full $::env(RESULTS_DIR)/5_3_eco_wires_full.def
  set nets $::env(RESULTS_DIR)/5_3_eco_wires.def

  # Width of each non-default rule on each layer where it is wider than the layer
  set wide [dict create]
  foreach rule [$block getNonDefaultRules] {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
        dict set wide [$rule getName] [$layer getName] [$layer_rule getWidth]
      }
    }
  }
  set fixed 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      $net setWireType FIXED
      incr fixed
    }
  }
  write_def $full

  # The header and the NETS section only, with the rectangles added
  set in [open $full]
  set out [open $nets w]
  set inside 0
  set widths {}
  set rects 0
  while {[gets $in line] >= 0} {
    if {[regexp {^NETS\M} $line]} {
      set inside 1
    }
    if {!$inside} {
      if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS)\M} $line]} {
        puts $out $line
      }
      continue
    }
    if {[regexp {^END NETS\M} $line]} {
      set inside 0
      puts $out $line
      continue
    }
    if {[regexp {^\s*- } $line]} {
      # A net's first line; a net with a rule names it there
      set widths {}
      if {[regexp {\+ NONDEFAULTRULE (\S+)} $line -> rule] && [dict exists $wide $rule]} {
        set widths [dict get $wide $rule]
      }
      set x {}
      set y {}
    }
    set rect {}
    if {[llength $widths] && [regexp {^\s*(?:NEW|\+ ROUTED|\+ FIXED) (\S+) (\(.*)$} $line -> layer rest]} {
      # Points of the path, with '*' for the coordinate of the point before
      set points {}
      foreach {- px py pe} [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)} $rest] {
        if {$px ne "*"} { set x $px }
        if {$py ne "*"} { set y $py }
        lappend points [list $x $y $pe]
      }
      if {[llength $points] == 2 && [dict exists $widths $layer] && ![regexp {\)\s*(RECT|VIA|[A-Za-z])} $rest]} {
        set half [expr {[dict get $widths $layer] / 2}]
        lassign [lindex $points 0] x1 y1 e1
        lassign [lindex $points 1] x2 y2 e2
        if {$e1 eq ""} { set e1 $half }
        if {$e2 eq ""} { set e2 $half }
        if {$x1 > $x2 || $y1 > $y2} {
          lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
        }
        if {$y1 == $y2} {
          set box [list [expr {-$e1}] [expr {-$half}] [expr {$x2 - $x1 + $e2}] $half]
        } else {
          set box [list [expr {-$half}] [expr {-$e1}] $half [expr {$y2 - $y1 + $e2}]]
        }
        set rect "      NEW $layer ( $x1 $y1 ) RECT ( [join $box] )"
      }
    }
    if {$rect eq ""} {
      puts $out $line
    } elseif {[regexp {^(.*?)\s*;\s*$} $line -> body]} {
      # The rectangle goes before the net's closing semicolon
      puts $out $body
      puts $out "$rect ;"
      incr rects
    } else {
      puts $out $line
      puts $out $rect
      incr rects
    }
  }
  puts $out "END DESIGN"
  close $in
  close $out

  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr routed
    }
  }
  read_def -floorplan_initialize $nets
  set read 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr read
    }
  }
  if {$read != $routed} {
    error "eco: $read of $routed routed nets were read back from DEF"
  }
  if {$fixed > 0 && $rects == 0} {
    error "eco: no path of the $fixed nets with a non-default rule was given its width"
  }
  file delete $full $nets
  puts "eco: wires of $routed nets read back from DEF; $fixed nets with a non-default rule fixed,\
    their paths given $rects rectangles of the rule's width"
}
