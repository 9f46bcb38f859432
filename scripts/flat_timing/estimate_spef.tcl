foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_db $::env(ODB)
source $::env(RC_FILE)

estimate_parasitics -$::env(ESTIMATE) -spef_file $::env(SPEF)

# taps, fillers and caps have no timing view, so they stay out of the netlist as in the final one
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[string match ENDCAP* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || ($signal_pins == 0 && [get_lib_cells -quiet */[$master getName]] eq {})} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST)
