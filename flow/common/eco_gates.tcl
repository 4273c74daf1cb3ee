# Move clock gates down the delay chains behind them, for the setup of their enables

# The top's clock balance delays each gated branch behind its gate (roi_top/clock_balance.tcl), where the buffers stop
# while the gate is idle. The gate's clock pin then comes earlier than the registers that launch its enable by the
# whole chain: 2.5 ns at the slot manager's inferred gates in run T8. The late kit update took 0.37 ns from those
# enables, and the resizer could not win it back: three ECO rounds on T8 ended between -0.019 and -0.151 ns, since its
# buffer moves fail on extracted wires (RSZ-0075) and it judged its resizing on wire load models.
# A gate moved COUNT buffers down its chain takes their delay at its clock pin, while its registers keep their
# arrival, since the same cells stay on their path in another order. Those buffers then run while the gate is idle.
# Each gate whose enable misses TARGET + MARGIN moves by as many buffers of about STEP ns as make up the miss, and
# keeps at least one buffer behind it. Returns the count of gates moved.
proc eco_move_gates {target margin step} {
  set block [ord::get_db_block]
  set moved [dict create]
  set path_ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max [expr {$target + $margin}]]
  foreach path_end $path_ends {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set endpoint_pin [sta::sta_to_db_pin $endpoint]
    set inst [$endpoint_pin getInst]
    set clock_pin [$inst findITerm CLK]
    set gated_pin [$inst findITerm GCLK]
    if {$gated_pin eq "NULL" || $clock_pin eq "NULL" || [[$endpoint_pin getMTerm] getName] ne "GATE"} {
      continue
    }
    if {[dict exists $moved [$inst getName]]} {
      continue
    }

    # Follow the chain of single-load delay buffers behind the gate
    set chain {}
    set net [$gated_pin getNet]
    while {$net ne "NULL"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        break
      }
      set next [[lindex $loads 0] getInst]
      if {[[$next getMaster] getName] ne $::env(CLOCK_DELAY_CELL) || ![string match clock_delay_* [$next getName]]} {
        break
      }
      lappend chain $next
      set net [[$next findITerm X] getNet]
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    set count [expr {min([llength $chain] - 1, int(ceil(($target + $margin - $slack) / $step)))}]
    if {$count < 1} {
      puts [format "Gates: %s misses by %.3f ns with %d delay buffers behind it, not moved" [$inst getName] \
        [expr {$target + $margin - $slack}] [llength $chain]]
      continue
    }

    # source -> gate -> first ... last -> next ... becomes source -> first ... last -> gate -> next ...
    set source [$clock_pin getNet]
    set gate_net [$gated_pin getNet]
    set first [lindex $chain 0]
    set last [lindex $chain [expr {$count - 1}]]
    set next [lindex $chain $count]
    set after_net [[$last findITerm X] getNet]
    $clock_pin disconnect
    [$first findITerm A] disconnect
    [$next findITerm A] disconnect
    [$first findITerm A] connect $source
    $clock_pin connect $after_net
    [$next findITerm A] connect $gate_net
    puts [format "Gates: %s, enable slack %.3f ns, moved %d of %d delay buffers down, after %s" [$inst getName] $slack \
      $count [llength $chain] [$last getName]]
    dict set moved [$inst getName] $count
  }
  return [dict size $moved]
}
