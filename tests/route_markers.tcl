# Cases of the route marker reading that the repair rounds' stop rule uses
source $::env(ROOT)/flow/common/route_markers.tcl
set cases $::env(ROOT)/tests/cases
set work $::env(WORK)
proc expect {name got want} {
  if {$got ne $want} {
    puts "route-markers: FAIL: $name gave {$got}, not {$want}"
    exit 1
  }
  puts "route-markers: $name as it must"
}
# A report of the routing stage with three markers on two signal nets and a supply
set ::env(REPORTS_DIR) $work
file copy -force $cases/route_markers.rpt $work/5_route_drc.rpt
lassign [drc_markers [stage_drc_report 5_3_fillcell]] count nets
expect "routing stage report" [list $count [lsort $nets]] [list 3 [list VSS {samples\[107\]} u_ingest/_0412_]]
# In an ECO run whose preparation routed nothing, the frozen level's report stands for the routed stage
file copy -force $cases/route_markers.rpt $work/5_seed_drc.rpt
expect "frozen level's report" [file tail [stage_drc_report 5_3_fillcell]] 5_seed_drc.rpt
file delete $work/5_seed_drc.rpt
# A round's own report comes first, and an empty one counts nothing
close [open $work/5_4_eco_drc.rpt w]
expect "empty round report" [drc_markers [stage_drc_report 5_4_eco]] {0 {}}
# Markers that name no net, and a stage without any report, must stop the round
set channel [open $work/5_5_eco_drc.rpt w]
puts $channel "violation type: Short\n\tbbox = (1, 1) - (2, 2) on Layer Metal5"
close $channel
expect "markers without nets" [catch {drc_markers [stage_drc_report 5_5_eco]}] 1
file delete $work/5_route_drc.rpt
set ::env(REPORTS_DIR) $work/none
expect "no report" [catch {stage_drc_report 5_3_fillcell}] 1
puts "route-markers: PASS"
