# Helpers for the edit files

proc whatif_renew {name} {
  set block [ord::get_db_block]
  set old [$block findNet $name]
  if {$old eq "NULL"} {
    error "whatif: no net $name"
  }
  set net [odb::dbNet_create $block ${name}_edited]
  $net setSigType [$old getSigType]
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$old getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $old
}

proc whatif_move_input {inst pin net} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net]
}

proc whatif_size {inst master} {
  [[ord::get_db_block] findInst $inst] swapMaster [[ord::get_db] findMaster $master]
}
