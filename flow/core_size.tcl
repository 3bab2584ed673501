# Core outline from the synthesized netlist, until RTL freeze fixes DIE_AREA and CORE_AREA

if { [env_var_exists_and_non_empty DIE_AREA] && [env_var_exists_and_non_empty CORE_AREA] } {
  puts "Outline fixed: die $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
# Scan replacement comes after this step, so each DFFHQN is counted as its SDFH twin.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [string match DFFHQN* $name] } {
    set twin [$db findMaster [string map {DFFHQN SDFH} $name]]
    if { $twin == "NULL" } {
      error "core_size: no scan twin for $name"
    }
    set master $twin
    incr scan_flops
  } elseif { [string match DFF* $name] } {
    error "core_size: flop $name of [$inst getName] has no scan twin"
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    set macro_width [expr { double([$master getWidth]) / $dbu }]
    incr macro_count
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $macro_count == 0 } {
  error "core_size: the netlist has no SRAM macros"
}

# Near-square outline at the starting utilization
# The width never drops below the macro band, and the height then takes the rest of the area.
set core_area [expr { ($cell_area + $macro_area) * 100.0 / $::env(CORE_START_UTILIZATION) }]
set banks [expr { $macro_count / 2 }]
set band_width [expr { $::env(WEST_COLUMN_WIDTH) + $banks * (2 * $macro_width + $::env(BANK_CHANNEL_WIDTH))
  + ($banks - 1) * $::env(BANK_BACK_GAP) + 1.0 }]

proc ceil_to { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

# 0.432 um holds whole sites and M5 tracks, 2.16 um an even number of rows and M4 tracks
set width [ceil_to [expr { max(sqrt($core_area), $band_width) }] 0.432]
set height [ceil_to [expr { $core_area / $width }] 2.16]
set margin $::env(DIE_MARGIN)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $width }] [expr { $margin + $height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin + $width }] [expr { 2 * $margin + $height }]]

puts [format "core_size: cells %.1f um2 (%d flops as SDFH), macros %.1f um2 (%d)" \
  $cell_area $scan_flops $macro_area $macro_count]
puts [format "core_size: core %.3f x %.3f um, utilization %.1f%%" $width $height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
puts "core_size: CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA)"
