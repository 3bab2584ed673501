# Placement regions along the data flow of each bank

# Units by instance name, %b standing for the bank and %c for the core
set units {
  bank%b_north   {u_bank%b[./]queue[./]* u_bank%b[./]lookup[./]* u_bank%b[./]directory[./]*
                  u_bank%b[./]pending[./]* u_bank%b[./]acknowledge[./]*}
  bank%b_channel {u_bank%b[./]array[./]*}
  bank%b_south   {u_bank%b[./]gen_response*}
  core_port%c    {u_core%c_port[./]* u_request_crossbar[./]g_credit\[%c\]*}
  west           {u_fabric_port[./]* u_control[./]* u_sync_* u_request_crossbar[./]g_credit\[6\]*}
  xbar_north     {u_request_crossbar[./]g_queue* u_request_crossbar[./]front* u_request_crossbar[./]older*
                  u_request_crossbar[./]freed* u_response_crossbar[./]inv_front* u_response_crossbar[./]g_inv_core*
                  u_response_crossbar[./]inv_push* u_response_crossbar[./]ack_full*}
  xbar_south     {u_response_crossbar[./]beat_front*
                  u_response_crossbar[./]g_core* u_response_crossbar[./]u_fabric*
                  u_response_crossbar[./]response_* u_response_crossbar[./]fabric_beat_*}
}

# The crossbars sit in a box in each strip, between the port rows and the banks, so that no bank
# is far from the choice that serves it. In the north strip, which is short of room, they are
# packed a little tighter than the rest. The south strip has room to spare above its box, and
# its response choices are rich in pins (AO222): packed at 65% into a box 11 um deep between
# banks 0 and 3, they grew to 85-96% in 5 um squares with repair and hold buffers, and held
# nearly all of the detailed router's last violations (run 15). That box is now packed at 50%,
# and so grows up into the empty rows. Spread over the whole strip instead, it took the worst
# setup slack before the placement repair from -330 to -746 ps (run 16). Their stage
# registers sit with
# the choice, so that the wire to the port starts at a register, and the acknowledge registers
# join no unit. A port's credit count sits with the port, because the port
# acts on it in the cycle it sends.
set crossbar_fill {north 0.65 south 0.50}

# Members fill this share of their region, which leaves room to grow by repair and the
# clock tree once the regions are dropped after global placement.
set fill 0.6

set block [ord::get_db_block]
set core [$block getCoreArea]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# SRAM band
set band_bottom [$core yMax]
set band_top [$core yMin]
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  regexp $::env(BANK_SRAM_REGEXP) [$inst getName] -> bank token
  set half [expr { $token == [lindex $::env(SRAM_HALVES) 0] ? "lo" : "hi" }]
  dict set banks $bank $half [$inst getBBox]
  set band_bottom [expr { min($band_bottom, [[$inst getBBox] yMin]) }]
  set band_top [expr { max($band_top, [[$inst getBBox] yMax]) }]
}
if { [dict size $banks] != 4 } {
  error "regions: expected four banks of SRAMs, found [dict size $banks]"
}

# Unit of each named instance
set unit_patterns {}
foreach {unit patterns} $units {
  foreach bank {0 1 2 3} {
    foreach core_index {0 1 2 3 4 5} {
      set name [string map [list %b $bank %c $core_index] $unit]
      dict set unit_patterns $name [string map [list %b $bank %c $core_index] $patterns]
    }
  }
}
set unit_of [dict create]
set free_logic [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [$inst isFixed] } {
    continue
  }
  set name [$inst getName]
  foreach {unit patterns} $unit_patterns {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        dict set unit_of $inst $unit
        break
      }
    }
    if { [dict exists $unit_of $inst] } {
      break
    }
  }
  if { ![dict exists $unit_of $inst] && ![string match {*[./]*} $name] } {
    set sequential 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] == "CLOCK" } {
        set sequential 1
      }
    }
    if { !$sequential } {
      dict set free_logic $inst 1
    }
  }
}

# Logic in front of a unit's registers
# A gate whose every load belongs to one unit joins that unit, round by round back from the
# registers, so that the multiplexers and decoders in front of a register sit beside it and a
# long wire ends at a register's input logic rather than in the middle of it. A gate whose
# inputs all come from one other unit stays with them, such as a read multiplexer beside the
# storage that it selects from, because moving it would stretch every one of its inputs.
for { set round 0 } { $round < 8 } { incr round } {
  set joined [dict create]
  dict for {inst unused} $free_logic {
    set label ""
    set complete 1
    set sources {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
        if { $net ne "NULL" } {
          foreach driver [$net getITerms] {
            if { [$driver isOutputSignal] } {
              set source [$driver getInst]
              lappend sources [expr { [dict exists $unit_of $source] ? [dict get $unit_of $source] : "" }]
            }
          }
        }
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
        set complete 0
        break
      }
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set other [$load getInst]
        if { ![dict exists $unit_of $other] } {
          set complete 0
          break
        }
        set unit [dict get $unit_of $other]
        if { $label eq "" } {
          set label $unit
        } elseif { $label ne $unit } {
          set complete 0
          break
        }
      }
      if { !$complete } {
        break
      }
    }
    set sources [lsort -unique $sources]
    if { [llength $sources] == 1 && [lindex $sources 0] ne "" && [lindex $sources 0] ne $label } {
      set complete 0
    }
    if { $complete && $label ne "" } {
      dict set joined $inst $label
    }
  }
  if { [dict size $joined] == 0 } {
    break
  }
  dict for {inst label} $joined {
    dict set unit_of $inst $label
    dict unset free_logic $inst
  }
}

# Logic between the registers
# A flat netlist names only registers. Each unnamed gate joins a unit when all of its labelled
# neighbours on small nets belong to that unit, round by round outward from the registers.
# Gates between units, such as the crossbars' choice logic, stay free, because a gate pulled
# into one bank's region and the next into another's zigzags the path across the die.
for { set round 0 } { $round < 8 } { incr round } {
  set votes [dict create]
  foreach net [$block getNets] {
    set iterms [$net getITerms]
    if { [llength $iterms] > 16 || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set labels {}
    set open {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if { [dict exists $unit_of $inst] } {
        lappend labels [dict get $unit_of $inst]
      } elseif { [dict exists $free_logic $inst] } {
        lappend open $inst
      }
    }
    foreach inst $open {
      foreach label $labels {
        dict incr votes "$inst $label"
      }
    }
  }
  set best [dict create]
  set split [dict create]
  dict for {key count} $votes {
    lassign $key inst label
    if { [dict exists $best $inst] && [lindex [dict get $best $inst] 0] ne $label } {
      dict set split $inst 1
    }
    dict set best $inst [list $label $count]
  }
  foreach inst [dict keys $split] {
    dict unset best $inst
    dict unset free_logic $inst
  }
  if { [dict size $best] == 0 } {
    break
  }
  dict for {inst choice} $best {
    dict set unit_of $inst [lindex $choice 0]
    dict unset free_logic $inst
  }
}

# Members and area of each unit
set members [dict create]
set unit_area [dict create]
foreach unit [dict keys $unit_patterns] {
  dict set members $unit {}
  dict set unit_area $unit 0
}
dict for {inst unit} $unit_of {
  dict lappend members $unit $inst
  set master [$inst getMaster]
  dict incr unit_area $unit [expr { [$master getWidth] * [$master getHeight] }]
}

proc make_region { name members area box } {
  if { [llength $members] == 0 } {
    puts "regions: $name has no members"
    return
  }
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box x1 y1 x2 y2
  set dbu [expr { double([$block getDbUnitsPerMicron]) }]
  puts [format "regions: %-14s %6d instances, %5.1f%% of (%.1f %.1f) (%.1f %.1f)" $name \
    [llength $members] [expr { 100.0 * $area / (double($x2 - $x1) * ($y2 - $y1)) }] \
    [expr { $x1 / $dbu }] [expr { $y1 / $dbu }] [expr { $x2 / $dbu }] [expr { $y2 / $dbu }]]
}

set end_halo [um $::env(MACRO_END_HALO)]
set pin_halo [um $::env(MACRO_PIN_HALO)]
set north_bottom [expr { $band_top + $end_halo }]
set south_top [expr { $band_bottom - $end_halo }]

# Margin along the die edge for the port buffers, which join no region
set margin [um 2.16]

# Fabric port and control in the west column
# The placer takes a region by its bounding box, so this one stays a single box even
# where the column fills beyond the usual share.
set west_edge [expr { [[dict get $banks 0 lo] xMin] - [um $::env(MACRO_BACK_HALO)] }]
make_region west [dict get $members west] [dict get $unit_area west] \
  [list [expr { [$core xMin] + $margin }] [expr { [$core yMin] + $margin }] $west_edge \
    [expr { [$core yMax] - $margin }]]

# Core ports, under their pins
set third [expr { ([$core xMax] - $west_edge) / 3 }]
set port_depth {north 0 south 0}
foreach core_index {0 1 2 3 4 5} {
  set unit core_port$core_index
  set area [dict get $unit_area $unit]
  set x1 [expr { $west_edge + ($core_index % 3) * $third }]
  set depth [expr { max(round($area / $fill / $third), [um 2.16]) }]
  set strip [expr { $core_index < 3 ? "north" : "south" }]
  dict set port_depth $strip [expr { max([dict get $port_depth $strip], $depth) }]
  if { $core_index < 3 } {
    set y2 [expr { [$core yMax] - $margin }]
    set y1 [expr { $y2 - $depth }]
  } else {
    set y1 [expr { [$core yMin] + $margin }]
    set y2 [expr { $y1 + $depth }]
  }
  make_region $unit [dict get $members $unit] $area [list $x1 $y1 [expr { $x1 + $third }] $y2]
}

# Crossbars
# Each is a box at the middle of its strip, just inside the port regions, with a gap on
# either side for the logic that joins no unit.
set gap [um 2.16]
set crossbar_depth [dict create]
foreach strip {north south} {
  # The north strip also holds the banks' directories, so its box spans the whole strip, out
  # to the free rows east of bank 3, to keep every bank's part of the strip under 60%.
  if { $strip == "north" } {
    set x1 $west_edge
    set x2 [expr { [$core xMax] - $margin }]
  } else {
    set x1 [expr { ([[dict get $banks 0 lo] xMax] + [[dict get $banks 0 hi] xMin]) / 2 }]
    set x2 [expr { ([[dict get $banks 3 lo] xMax] + [[dict get $banks 3 hi] xMin]) / 2 }]
  }
  set unit xbar_$strip
  set area [dict get $unit_area $unit]
  set depth [expr { max(round($area / [dict get $crossbar_fill $strip] / ($x2 - $x1)), [um 2.16]) }]
  dict set crossbar_depth $strip $depth
  if { $strip == "north" } {
    set y2 [expr { [$core yMax] - $margin - [dict get $port_depth north] - $gap }]
    set y1 [expr { $y2 - $depth }]
  } else {
    set y1 [expr { [$core yMin] + $margin + [dict get $port_depth south] + $gap }]
    set y2 [expr { $y1 + $depth }]
  }
  make_region $unit [dict get $members $unit] $area [list $x1 $y1 $x2 $y2]
}

# Banks
# Queue, lookup, directory and pending table sit at the north mouth of the channel, the
# read path in the channel and the response buffers at its south mouth. A gap is left
# between them and the crossbar boxes for the logic that joins no unit.
set north_room [expr { [$core yMax] - $north_bottom - $margin - [dict get $port_depth north] -
                       [dict get $crossbar_depth north] - 2 * $gap }]
set south_room [expr { $south_top - [$core yMin] - $margin - [dict get $port_depth south] -
                       [dict get $crossbar_depth south] - 2 * $gap }]
# Neighbouring regions touch, because the placer leaves free cells in a sliver between
# them that is too narrow to legalize.
set x2 $west_edge
foreach bank {0 1 2 3} {
  set lo [dict get $banks $bank lo]
  set hi [dict get $banks $bank hi]
  set x1 $x2
  set x2 [expr { $bank < 3 ? [[dict get $banks [expr { $bank + 1 }] lo] xMin] : [$hi xMax] }]
  set width [expr { $x2 - $x1 }]

  set unit bank${bank}_north
  set area [dict get $unit_area $unit]
  set depth [expr { min(max(round($area / $fill / $width), [um 2.16]), $north_room) }]
  make_region $unit [dict get $members $unit] $area \
    [list $x1 $north_bottom $x2 [expr { $north_bottom + $depth }]]

  set unit bank${bank}_channel
  make_region $unit [dict get $members $unit] [dict get $unit_area $unit] \
    [list [expr { [$lo xMax] + $pin_halo }] $band_bottom [expr { [$hi xMin] - $pin_halo }] $band_top]

  set unit bank${bank}_south
  set area [dict get $unit_area $unit]
  set depth [expr { min(max(round($area / $fill / $width), [um 2.16]), $south_room) }]
  make_region $unit [dict get $members $unit] $area \
    [list $x1 [expr { $south_top - $depth }] $x2 $south_top]
}

