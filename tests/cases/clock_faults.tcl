# Copy of a clock tree database with one fault, for tests/check_clock.tcl to refuse

# CLOCK_FAULT names the fault (sram: an SRAM clock pin off its leaf, register: a register clock
# pin off its leaf), FAULT_DB is read and FAULTY_DB written.
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$::env(CLOCK_FAULT) eq "sram" && [$master isBlock]} {
    set victim [$inst findITerm clk]
  } elseif {$::env(CLOCK_FAULT) eq "register" && [string match SDFH* [$master getName]]} {
    set victim [$inst findITerm CLK]
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq "" || $victim eq "NULL"} {
  error "clock_faults: no pin for fault $::env(CLOCK_FAULT)"
}
puts "clock_faults: [$victim getName] taken off [[$victim getNet] getName]"
$victim disconnect
write_db $::env(FAULTY_DB)
