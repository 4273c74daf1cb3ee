# Partition wire RC

# Start from the platform's settings, for the layers that the partition does not route
source $::env(PLATFORM_DIR)/setRC.tcl

# Nominal capacitance (fF/um) and resistance (ohm/um) of a minimum-width wire on each routing layer
# Capacitance is the least-squares fit of the kit's extraction over the nets of run P12's routed partition. The
# platform's Metal5 value of 0.086 fF/um lies below even an isolated wire in the kit's rules (0.093), while the
# partition's long nets run on Metal5 beside each other at 0.20 fF/um, so the estimate gave them half their extracted
# slew. Metal1 carries no routing here and takes the rules' value at the spacing that gives Metal2 its fitted value.
# Resistance is that of the kit's rules, which the fit repeats, where the platform's ranges from 0.63 to 2.5 ohm/um.
set layer_capacitance {Metal1 0.123 Metal2 0.141 Metal3 0.157 Metal4 0.164 Metal5 0.202}
set layer_resistance {Metal1 0.688 Metal2 0.440 Metal3 0.440 Metal4 0.440 Metal5 0.440}

# Resistance of a via (ohm), the technology LEF's, as sign-off and the extraction take it, where the platform has 2
set via_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0}

# Placement's wire RC, the layers' values weighted by the routed length of signal and of clock nets
set signal_capacitance 0.163
set clock_capacitance 0.152

# Set the vias, which are the same at every corner
dict for {via ohms} $via_resistance {
  set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
}

# Scale capacitance to each corner as sign-off scales the nominal extraction
# LAYER_CAP_SCALE carries the late kit update's rise in wire capacitance to the ECO.
set cap_scale [expr {[info exists ::env(LAYER_CAP_SCALE)] ? $::env(LAYER_CAP_SCALE) : 1.0}]
set corner_scale {slow 1.12 fast 0.88}

# Set the values of every corner, in kohm and pF per micron
foreach corner [sta::scenes] {
  set scale [expr {$cap_scale * ([dict exists $corner_scale $corner] ? [dict get $corner_scale $corner] : 1.0)}]
  dict for {layer capacitance} $layer_capacitance {
    set_layer_rc -layer $layer -corner $corner -capacitance [expr {$capacitance * $scale * 1e-3}] \
      -resistance [expr {[dict get $layer_resistance $layer] * 1e-3}]
  }
  set_wire_rc -signal -corner $corner -capacitance [expr {$signal_capacitance * $scale * 1e-3}] -resistance 0.44e-3
  set_wire_rc -clock -corner $corner -capacitance [expr {$clock_capacitance * $scale * 1e-3}] -resistance 0.44e-3
}
