# Rows around the SRAM band, then taps and end caps

cut_rows -halo_width_x $::env(MACRO_BACK_HALO) -halo_width_y $::env(MACRO_END_HALO)

# Pin edges
# cut_rows takes one halo for every side, so rows that reach into the wider halo in
# front of the SRAM pins are shortened here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr { round($::env(MACRO_PIN_HALO) * $dbu) }]
set end_halo [expr { round($::env(MACRO_END_HALO) * $dbu) }]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set y1 [expr { [$box yMin] - $end_halo }]
  set y2 [expr { [$box yMax] + $end_halo }]
  switch [$inst getOrient] {
    R0 - MX {
      lappend keepouts [list [expr { [$box xMin] - $halo }] $y1 [$box xMin] $y2]
    }
    MY - R180 {
      lappend keepouts [list [$box xMax] $y1 [expr { [$box xMax] + $halo }] $y2]
    }
    default {
      error "tapcell: [$inst getName] is turned ([$inst getOrient])"
    }
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [$box xMin]
  set x2 [$box xMax]
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if { [$box yMax] <= $ky1 || [$box yMin] >= $ky2 } {
      continue
    }
    if { $x1 >= $kx1 && $x1 < $kx2 } {
      set x1 $kx2
    }
    if { $x2 > $kx1 && $x2 <= $kx2 } {
      set x2 $kx1
    }
  }
  if { $x1 == [$box xMin] && $x2 == [$box xMax] } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set x1 [expr { int(ceil(double($x1) / $site_width)) * $site_width }]
  set sites [expr { ($x2 - $x1) / $site_width }]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $x1 $origin_y $orient $direction $sites $site_width
  }
}

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_BACK_HALO) \
  -halo_width_y $::env(MACRO_END_HALO)
