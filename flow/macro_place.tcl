# SRAM band across the middle of the core, one bank after another from west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]

# Bank and half of every SRAM, from its instance name
lassign $::env(SRAM_HALVES) lo_name hi_name
set srams [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  if { ![regexp $::env(BANK_SRAM_REGEXP) [$inst getName] -> bank token] } {
    error "macro_place: [$inst getName] matches no bank SRAM name"
  }
  if { $token == $lo_name } {
    set half lo
  } elseif { $token == $hi_name } {
    set half hi
  } else {
    error "macro_place: [$inst getName] is neither half ($::env(SRAM_HALVES))"
  }
  if { [dict exists $srams $bank $half] } {
    error "macro_place: bank $bank has two $half SRAMs"
  }
  dict set srams $bank $half $inst
}
set banks [lsort -integer [dict keys $srams]]
if { [dict size $srams] != 4 || $banks != {0 1 2 3} } {
  error "macro_place: expected banks 0 to 3, found '$banks'"
}
foreach bank $banks {
  if { ![dict exists $srams $bank lo] || ![dict exists $srams $bank hi] } {
    error "macro_place: bank $bank lacks its lo or hi SRAM"
  }
}

set master [[dict get $srams 0 lo] getMaster]
set macro_width [expr { double([$master getWidth]) / $dbu }]
set macro_height [expr { double([$master getHeight]) / $dbu }]
set channel $::env(BANK_CHANNEL_WIDTH)
set gap $::env(BANK_BACK_GAP)

proc ceil_site { x } {
  return [expr { ceil($x / 0.054 - 1e-6) * 0.054 }]
}

# Offsets from the west end of the band, on whole sites
set offsets {}
set x 0.0
foreach bank $banks {
  set hi_x [ceil_site [expr { $x + $macro_width + $channel }]]
  lappend offsets $x $hi_x
  set x [ceil_site [expr { $hi_x + $macro_width + $gap }]]
}
set band_width [expr { $hi_x + $macro_width }]

# West column and what is left east of bank 3
# A leftover narrower than MIN_COLUMN_WIDTH gets no useful rows, so the band then sits
# flush with the east core edge and the west column takes the leftover.
set west [ceil_site $::env(WEST_COLUMN_WIDTH)]
set east [expr { $core_width - $west - $band_width }]
if { $east < 0 } {
  error "macro_place: band of [format %.2f [expr { $west + $band_width }]] um exceeds the core width"
}
if { $east < $::env(MIN_COLUMN_WIDTH) } {
  set west [expr { floor(($core_width - $band_width) / 0.054 + 1e-6) * 0.054 }]
}

# Band height
# The origin is a multiple of 2.16 um from the die origin, so that the SRAM pins sit on
# M4 tracks and the band starts on a row boundary. It is rounded down, which gives the
# spare rows to the north strip and its bank controllers.
set y [expr { floor(($core_y + ($core_height - $macro_height) / 2) / 2.16) * 2.16 }]

# lo is mirrored (MY, DEF FN) and hi is upright, so both face the channel with their pins
foreach bank $banks {lo_offset hi_offset} $offsets {
  set lo [dict get $srams $bank lo]
  set hi [dict get $srams $bank hi]
  place_macro -macro_name [$lo getName] -location "[expr { $core_x + $west + $lo_offset }] $y" \
    -orientation MY
  place_macro -macro_name [$hi getName] -location "[expr { $core_x + $west + $hi_offset }] $y" \
    -orientation R0
}
