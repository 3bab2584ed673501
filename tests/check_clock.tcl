# Insertion delay, skew, transition and trunk layers of the clk tree, at SS and FF

# inputs
# CLOCK_DB is a database after the clock tree or after routing, and CLOCK_STAGE says which
# (cts: placement estimate; routed: extraction, with the trunk layers judged too). The limits
# can be tightened with CLOCK_MAX_INSERTION_PS, CLOCK_MAX_SKEW_PS, CLOCK_MAX_TRANSITION_PS and
# CLOCK_MIN_TRUNK_SHARE, and never loosened.
set project [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
if {![info exists ::env(AUTOMOTIVE_SETUP)]} {
  set ::env(AUTOMOTIVE_SETUP) $project/build/setup/automotive.tcl
}
foreach name {CLOCK_DB CLOCK_STAGE} {
  if {![info exists ::env($name)]} {
    puts "MISS  $name is not set"
    exit 2
  }
}
if {$::env(CLOCK_STAGE) ni {cts routed}} {
  puts "MISS  CLOCK_STAGE is $::env(CLOCK_STAGE), not cts or routed"
  exit 2
}

# One session for each corner, with the corner's own derates from the constraints, as
# sign-off times them
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed 0
  foreach corner {slow fast} {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec openroad -no_splash -exit -threads 4 [info script] >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  puts [expr {$failed ? "check_clock: FAIL" : "check_clock: pass"}]
  exit $failed
}
set corner $::env(CLOCK_CORNER)

# Limits, ps and percent
source $::env(AUTOMOTIVE_SETUP)
set limits [dict create insertion 350.0 skew 80.0 transition $::automotive::max_transition(clock) trunk_share 95.0]
foreach {key name} {insertion CLOCK_MAX_INSERTION_PS skew CLOCK_MAX_SKEW_PS \
  transition CLOCK_MAX_TRANSITION_PS trunk_share CLOCK_MIN_TRUNK_SHARE} {
  if {![info exists ::env($name)]} {
    continue
  }
  set value $::env($name)
  if {$key eq "trunk_share" ? $value < [dict get $limits $key] : $value > [dict get $limits $key]} {
    puts "MISS  $name = $value is looser than the specification's [dict get $limits $key]"
    exit 2
  }
  dict set limits $key $value
}

set misses 0
proc judge {ok text} {
  global corner misses
  puts [format "%-5s %s %s" [expr {$ok ? "ok" : "MISS"}] $corner $text]
  if {!$ok} {
    incr misses
  }
}

# Libraries of the corner, as the platform names them
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_$date.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner_tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Constraints with the tree built
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
cd $project
read_sdc constraints/func.sdc

# Parasitics
# Before routing the trunk is estimated on its own layers, as the flow estimates it.
if {$::env(CLOCK_STAGE) eq "routed"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file tempfile spef_name check_clock.spef]
  close $spef
  write_spef $spef_name
  read_spef $spef_name
  file delete $spef_name
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layers $::automotive::clock_trunk_layers
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# The tree below a port: each sink with the number of cells above it and whether a clock gate
# is among them, the gates with theirs, the nets that drive no register clock pin (the trunk)
# and every pin on the way
proc clock_tree {port} {
  global register_pins
  set sinks [dict create]
  set gates [dict create]
  set trunk_nets {}
  set pins {}
  set queue [list [list [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]] 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net stages gated
    set leaf 0
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[dict exists $register_pins $pin]} {
        dict set sinks $pin [list $stages $gated]
        set leaf 1
        continue
      }
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_lib_cells -of_objects $cell]
      set passes [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[[sta::sta_to_db_pin $output] getNet] eq "NULL"} {
          continue
        }
        if {!$passes} {
          dict set gates $cell [expr {$stages + 1}]
        }
        lappend queue [list [get_nets -of_objects $output] [expr {$stages + 1}] [expr {$gated || !$passes}]]
      }
    }
    if {!$leaf} {
      lappend trunk_nets $net
    }
  }
  return [list $sinks $gates $trunk_nets $pins]
}

set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins $pin 1
}
lassign [clock_tree clk] sinks gates trunk_nets tree_pins
set others [lindex [clock_tree pclk] 0]
set strays [expr {[dict size $register_pins] - [dict size $sinks] - [dict size $others]}]
judge [expr {$strays == 0}] "$strays register clock pins on neither the clk nor the pclk tree"

# Sinks: registers and macro clock pins
set macro_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set lib_pin [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
    if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] is_register_clock]} {
      incr macro_pins
    }
  }
}
set kinds [dict create]
dict for {pin entry} $sinks {
  lassign $entry stages gated
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    set kind macro
  } else {
    set kind [expr {$gated ? "gated" : "ungated"}]
  }
  dict lappend kinds $kind [list $pin $stages]
}
set macros [expr {[dict exists $kinds macro] ? [llength [dict get $kinds macro]] : 0}]
judge [expr {[dict size $sinks] - $macros > 0}] "clk reaches [expr {[dict size $sinks] - $macros}] register clock pins"
judge [expr {$macro_pins > 0 && $macros == $macro_pins}] "$macros of the $macro_pins macro clock pins hang on the clk tree"

# Wires and parasitics of the tree
# After routing a net without wires, or one whose parasitics were read only in part, would
# time too fast.
set measurable 1
if {$::env(CLOCK_STAGE) eq "routed"} {
  set nets [lsort -unique [lmap pin $tree_pins {[sta::sta_to_db_pin $pin] getNet}]]
  set unrouted [llength [lmap net $nets {if {[$net getWire] ne "NULL"} continue; set net}]]
  judge [expr {$unrouted == 0}] "$unrouted of [llength $nets] clk nets without wires"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set missing [dict create]
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[string match " *" $line]} {
      dict set missing [string map {\\ ""} [string trim $line]] 1
    }
  }
  set drivers [lmap pin $tree_pins {
    if {[get_property $pin direction] ne "output"} continue
    string map {\\ ""} [get_full_name $pin]
  }]
  set unannotated [llength [lmap driver $drivers {if {![dict exists $missing $driver]} continue; set driver}]]
  judge [expr {$unannotated == 0}] "$unannotated of [llength $drivers] clk drivers without full parasitics"
  set measurable [expr {$unrouted == 0 && $unannotated == 0}]
}

# Insertion delay and skew, from the late arrival of the rising edge at every sink
set arrivals {}
set unmeasured 0
dict for {kind entries} $kinds {
  set values {}
  set counts {}
  foreach entry $entries {
    lassign $entry pin stages
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unmeasured
      continue
    }
    lappend values $arrival
    lappend counts $stages
  }
  lappend arrivals {*}$values
  if {[llength $values]} {
    puts [format "info  %s %-8s %5d sinks, arrival %.1f to %.1f ps, mean %.1f, %d to %d cells from the port" \
      $corner $kind [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$counts] \
      [tcl::mathfunc::max {*}$counts]]
  }
}
set levels [lsort -unique -integer [dict values $gates]]
puts "info  $corner [dict size $gates] clock gates, [join $levels {, }] cells from the port"
judge [expr {$unmeasured == 0}] "$unmeasured sinks without a clk arrival"
if {!$measurable} {
  judge 0 "insertion, skew and transition not measured"
} elseif {[llength $arrivals]} {
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  judge [expr {$latest <= [dict get $limits insertion]}] \
    [format "insertion %.1f ps (limit %.0f)" $latest [dict get $limits insertion]]
  judge [expr {$latest - $earliest <= [dict get $limits skew]}] \
    [format "skew %.1f ps (limit %.0f)" [expr {$latest - $earliest}] [dict get $limits skew]]
} else {
  judge 0 "no sink arrival to measure"
}

# Transition at every pin of the tree
set worst 0.0
set worst_pin ""
foreach pin $tree_pins {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$measurable} {
  judge [expr {$worst > 0 && $worst <= [dict get $limits transition]}] \
    [format "transition %.1f ps at %s (limit %.0f)" $worst $worst_pin [dict get $limits transition]]
}

# Trunk wire on its layers
if {$::env(CLOCK_STAGE) eq "routed"} {
  set on_layers 0
  set total 0
  set unrouted 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $trunk_nets {
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set length [expr {abs([$shape getDX] - [$shape getDY])}]
        incr total $length
        if {[[$shape getTechLayer] getName] in $::automotive::clock_trunk_layers} {
          incr on_layers $length
        }
      }
    }
  }
  judge [expr {$unrouted == 0}] "$unrouted of [llength $trunk_nets] trunk nets without wires"
  if {$total > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set share [expr {100.0 * $on_layers / $total}]
    judge [expr {$share >= [dict get $limits trunk_share]}] \
      [format "trunk wire %.1f%% on %s, %.0f of %.0f um (limit %.0f%%)" $share \
        [join $::automotive::clock_trunk_layers /] [expr {$on_layers / double($dbu)}] \
        [expr {$total / double($dbu)}] [dict get $limits trunk_share]]
  } else {
    judge 0 "no trunk wire to measure"
  }
} else {
  puts "info  $corner trunk layers are judged on a routed database only"
}

exit [expr {$misses > 0}]
