# The ECO's detailed route and its end, shared by the ECO's first session (flow/eco.tcl) and each
# later one (flow/eco_retry.tcl)
#
# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched,
# whose old wire blocks the access. That net then loses its wire, the database is written as
# 5_3_eco_retry.odb, and the route runs again in a session of its own (the eco stage's recipe
# runs flow/eco_retry.tcl while that file is there), at most eight times in all. A new session
# is needed because the router keeps the markers of a stopped route: on run 30 the second
# attempt began at the count where the first had stopped (5,798), and the third at the
# second's (6,469), where its count then stayed from iteration 4 to 64, so the third attempt
# ran all 64 iterations, while sign-off's routing check read 1 violation on the result.
#
# The error that the router raises is its bare code; the pin is named in its message, which
# this session's log holds (the run target writes it as RUN_LOG_NAME_STEM.log).

proc eco_route_args {} {
  set args {}
  foreach {name option} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                         VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
      lappend args $option $::env($name)
    }
  }
  # The route stage's bound on the router's iterations holds here too
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
    lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  return $args
}

# Every pin that this session's router named without an access point: its threads can stop on
# more than one pin in one iteration (run 32: two scan-enable pins, the second of which stopped
# the next session)
proc eco_pins_without_access {message} {
  set pattern {Pin (\S+) does not have access point}
  set pins {}
  if {[regexp $pattern $message -> pin]} {
    lappend pins $pin
  }
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "5_3_eco"}]
  set log [file join $::env(LOG_DIR) $stem.log]
  if {![file exists $log]} {
    error "eco: the router stopped and its log $log, which names the pin, is missing: $message"
  }
  set in [open $log]
  set text [read $in]
  close $in
  foreach {match pin} [regexp -all -inline "DRT-1231\\\] $pattern" $text] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Pins that earlier sessions of this ECO removed a wire for, one a line
proc eco_tried_pins {} {
  set file $::env(RESULTS_DIR)/5_3_eco_tried.txt
  if {![file exists $file]} {
    return {}
  }
  set in [open $file]
  set pins [split [string trim [read $in]] \n]
  close $in
  return $pins
}

# Fill cells, then 5_route.odb and 5_route.sdc for the finish; the constraints were written by
# the first session as 5_3_eco.sdc
proc eco_finish {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(RESULTS_DIR)/5_3_eco.sdc $::env(RESULTS_DIR)/5_route.sdc
}

proc eco_route_and_finish {block} {
  set tried [eco_tried_pins]
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
                -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1 {*}[eco_route_args]} message]} {
    set pins [eco_pins_without_access $message]
    if {[llength $pins] == 0 || [llength $tried] >= 7} {
      error "eco: detailed route failed: $message (pins without access: '$pins', earlier: $tried)"
    }
    foreach pin $pins {
      if {$pin in $tried} {
        error "eco: detailed route failed on pin $pin again, after its net's wire was removed: $message"
      }
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: detailed route failed on pin $pin, whose instance is not found: $message"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      if {$net eq "NULL"} {
        error "eco: detailed route failed on pin $pin, which has no net: $message"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: no access point on $pin; wire of net [$net getName] removed"
    }
    set out [open $::env(RESULTS_DIR)/5_3_eco_tried.txt a]
    puts $out [join $pins \n]
    close $out
    orfs_write_db $::env(RESULTS_DIR)/5_3_eco_retry.odb
    puts "eco: database written for a new session's route (attempt [expr {[llength $tried] + 2}])"
    return
  }
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets after the ECO"
  }
  # Slack after the ECO is read in the final report, from a new extraction
  eco_finish
}
