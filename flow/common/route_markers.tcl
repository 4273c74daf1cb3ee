# The router's markers left on a routed stage

# The report of the detailed route that wrote a stage: a repair round's own, or for the routed stage the routing
# stage's (5_route_drc.rpt), or in an ECO run the late update's preparation (5_prepare_drc.rpt), or where the
# preparation routed nothing, the frozen level's last route (5_seed_drc.rpt)
proc stage_drc_report {stage} {
  foreach name [list ${stage}_drc.rpt 5_prepare_drc.rpt 5_seed_drc.rpt 5_route_drc.rpt] {
    set file $::env(REPORTS_DIR)/$name
    if {[file exists $file]} {
      return $file
    }
  }
  error "Route markers: no detailed route report for $stage in $::env(REPORTS_DIR)"
}

# The number of markers in a report, and the nets that they name, as the database spells them (samples\[107\])
proc drc_markers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^violation type:} $text]
  set nets [dict create]
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        dict set nets [string range $source 4 end] 1
      }
    }
  }
  if {$count > 0 && [dict size $nets] == 0} {
    error "Route markers: $count markers in $file name no net"
  }
  return [list $count [dict keys $nets]]
}
