read_db $::env(DATABASE)

# Taps, fill and decaps have supply pins only and no simulation model
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST)
puts "power_netlist: [file tail $::env(DATABASE)] written to $::env(NETLIST) without [llength $physical_only] physical-only masters"
