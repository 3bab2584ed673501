# Useful skew for the ECO's repair (flow/eco_repair.tcl), when ECO_USEFUL_SKEW is 1
#
# A register that misses setup at its data pins, while the paths that it launches have slack to
# spare, gets a later clock: a buffer (ECO_SKEW_BUFFER) is put in front of its clock pin on its
# leaf net, one buffer for all such registers of a leaf net. On run 30 all 131 endpoints that
# missed setup at SS were registers whose own outputs had more slack than the miss plus 60 ps
# (the response crossbar's data registers, bank 0's and bank 3's queue registers, the request
# crossbar's age registers), and the worst path's capture clock arrived 59 ps before its launch
# clock, with the early and late derates.
# A register is taken only if its outputs keep twice the delay that it needs (the miss and the
# setup margin) and its data inputs' hold slack covers that delay, the buffer being faster at FF
# than at SS. The scan input is left to the hold repair that follows, since its paths are timed
# for setup only in shift, at 10 ns. Each round adds at most one buffer in front of a register;
# ECO_SKEW_ROUNDS rounds.

# Slack in the timer's user unit (ps); an unconstrained pin counts as ample
proc eco_skew_slack {pin kind} {
  set value [get_property $pin $kind]
  return [expr {[string is double -strict $value] ? $value : 1e9}]
}

proc eco_skew_candidates {margin} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set groups [dict create]
  set skipped 0
  set short_out 0
  set short_hold 0
  foreach end $ends {
    lassign $end name slack
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # an output port
      incr skipped
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $inst ref_name]]} {
      incr skipped
      continue
    }
    set clock ""
    set out_slack 1e9
    set hold 1e9
    foreach other [get_pins -of_objects $inst] {
      if {[get_property $other is_clock]} {
        set clock $other
      } elseif {[get_property $other direction] eq "output"} {
        set out_slack [expr {min($out_slack, [eco_skew_slack $other slack_max])}]
      } elseif {[get_property $other direction] eq "input" && [get_property $other lib_pin_name] ne "SI"} {
        set hold [expr {min($hold, [eco_skew_slack $other slack_min])}]
      }
    }
    set need [expr {-$slack + $margin}]
    if {$clock eq ""} {
      incr skipped
      continue
    }
    if {$out_slack < 2 * $need} {
      incr short_out
      continue
    }
    if {$hold < $need} {
      incr short_hold
      if {$short_hold <= 5} {
        puts [format "eco_skew: %s misses setup by %.1f ps, has %.1f ps of hold slack" $name $slack $hold]
      }
      continue
    }
    set net [get_full_name [get_nets -of_objects $clock]]
    dict lappend groups $net [get_full_name $clock]
  }
  puts "eco_skew: [llength $ends] endpoints miss setup: $skipped are no register, $short_out have too\
    little slack after them, $short_hold too little hold slack"
  return [list $groups [llength $ends] [expr {$skipped + $short_out + $short_hold}]]
}

proc eco_useful_skew {} {
  set margin $::env(ECO_SETUP_MARGIN)
  set buffer [lindex [get_lib_cells */$::env(ECO_SKEW_BUFFER)] 0]
  if {$buffer eq ""} {
    error "eco_skew: no library cell $::env(ECO_SKEW_BUFFER)"
  }
  set block [ord::get_db_block]
  # The detailed placer places each buffer that insert_buffer adds, and stops with a
  # floating-point exception (in Opendp::pointOffMacro) until it has run once in the session:
  # it runs here with every cell locked, so that none moves
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set count 0
  for {set round 1} {$round <= $::env(ECO_SKEW_ROUNDS)} {incr round} {
    lassign [eco_skew_candidates $margin] groups ends skipped
    puts "eco_skew: round $round: $ends endpoints miss setup, $skipped left out, [dict size $groups] leaf nets"
    if {[dict size $groups] == 0} {
      break
    }
    set index 0
    dict for {net pins} $groups {
      # The buffer goes to the middle of the registers that it clocks
      set xs {}
      set ys {}
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / [$block getDbUnitsPerMicron]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / [$block getDbUnitsPerMicron]}]
      insert_buffer -buffer_cell $buffer -net [get_nets $net] -load_pins [get_pins $pins] \
        -location [list $x $y] -buffer_name eco_skew_${round}_$index -net_name eco_skew_net_${round}_$index
      incr index
      incr count
    }
    puts [format "eco_skew: round %d: %d buffers, setup WNS %.1f ps, hold WNS %.1f ps, estimated" $round $index \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  }
  puts "eco_skew: $count clock buffers in all"
}
