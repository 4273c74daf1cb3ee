# Hold margin at the registers that capture input ports

# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival of sign-off's SDC
# helper), chosen once for a session. The flow loads the slow and fast corners together and sign-off one corner at a
# time, so they choose different registers. In the late update's partition of the 1.1 record run the flow read hold
# from pix_valid to u_ingest/valid_stage1 as +0.099 ns at fast, and sign-off as -0.005 ns: the flow's reference
# register arrived 0.105 ns later than sign-off's. A level that sets PORT_HOLD_UNCERTAINTY gives the clock pins of
# the cells that capture a data input port that hold uncertainty, which replaces the constraints' own for those
# pins (OpenSTA takes a pin's uncertainty in place of its clock's). The scan and test controls are left out: scan_en
# reaches every scan register, and sign-off holds both by case analysis.
proc port_hold_uncertainty {} {
  if {![info exists ::env(PORT_HOLD_UNCERTAINTY)] || $::env(PORT_HOLD_UNCERTAINTY) eq ""} {
    return 0
  }
  set ports {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode}} {
      lappend ports $port
    }
  }
  set clock_pins [dict create]
  foreach endpoint [get_fanout -from $ports -endpoints_only -flat] {
    if {[catch {get_cells -of_objects $endpoint} cell] || [llength $cell] == 0} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  if {[dict size $clock_pins] == 0} {
    error "Port hold: no register captures an input port"
  }
  set_clock_uncertainty -hold $::env(PORT_HOLD_UNCERTAINTY) [dict values $clock_pins]
  return [dict size $clock_pins]
}
