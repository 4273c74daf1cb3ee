# Synthesis with inferred clock gates

# Gate the enabled registers of the units that SYNTH_GATED_UNITS lists ahead of flip-flop mapping
# Each set of at least SYNTH_GATE_MIN_REGISTERS registers that share an enable gets a gate, whose scan enable is tied
# low here and joined to test_mode when the scan flops are placed. Each level's configuration says why its units are
# gated. The procedure stands in for the command of the same name, which the synthesis script then leaves alone when
# it imports the rest.
proc dfflibmap {args} {
  foreach unit $::env(SYNTH_GATED_UNITS) {
    yosys select -assert-any $unit
    yosys clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
      -min_net_size $::env(SYNTH_GATE_MIN_REGISTERS) $unit
  }
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
