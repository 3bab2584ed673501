# Gate-level netlist of a database for the scan shift bench

read_db $::env(SCAN_SHIFT_DB)

# Taps, fill and decaps have no output and no model, so they are left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] in {OUTPUT INOUT}} {
        incr outputs
      }
    }
    if {!$outputs} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_SHIFT_NETLIST)
puts "scan_shift: [llength [[ord::get_db_block] getInsts]] instances in the database, [llength $physical] masters without outputs left out"
