# The ECO's detailed route in single steps of the router, for a routed database (sourced by
# flow/eco.tcl on both levels).
#
# Why: a detailed_route call on a routed database runs the router's whole schedule from its
# iteration 0, and its first iterations rip up every net in each window. On the routed top of
# commit 1ad6af2 (504 violations, all in the spine between x = 264 and 309 um) the ECO's route
# went to 9,000 violations in its iteration 0, 2,108 in its iteration 1, and after a restart
# (DRT-1231 on a scan flop's SE pin) to 3,200 in its iteration 3 (runs/clean_signoff.rst).
#
# Here one router session runs (detailed_route -single_step_dr, then drt::step_dr):
#   1. one incremental pass (rip-up mode 3): routes the nets that have no wires and checks
#      every window, which gives the markers of the violations;
#   2. while the incremental pass leaves RXEQ_ECO_STEP_RIPUP_MIN violations or more, two passes
#      that rip up every net in each window (mode 1), with the window offset at -2 and -5
#      gcells, as the router's own schedule does while violations are many;
#   3. repair passes (mode 0): only the nets at a marker are ripped up, in windows of 7 gcells
#      whose offset steps from 0 to -6, with the costs of routing shapes and markers doubled
#      after every seven passes (at most four times);
#   until no violation is left, 'passes' passes of 2 and 3 have run, the count has not
#   fallen for RXEQ_ECO_STEP_STALL passes, or RXEQ_ECO_STEP_MINUTES have gone since the first
#   session began (no pass starts after that). drt::step_end writes the wires to the database.
# The step arguments are those of the router's own search-and-repair passes: window size,
# offset, maze iterations, route-shape cost, marker cost, fixed-shape cost, marker decay,
# rip-up mode, follow guides.
#
# On the top of commit 1ad6af2 the incremental pass left 9,245 violations after 26 minutes. A
# repair pass of mode 0 straight after it had reached only 6,949 after 70% of its windows and 31
# minutes; after the two passes of mode 1 (8,045 and 8,638) one pass of mode 0 took 8,638 to
# 1,687 in 14 minutes (commit ab3db41, runs/clean_signoff.rst). On the tile the same passes took
# 431 violations to 1,350 and 2,112, and 28 repair passes brought them down to 3 in 59 minutes
# (commit e16fd5a), so with a few hundred violations the repair passes start at once.
#
# A pass can stop with DRT-1231 (a pin without an access point; on the top of commit 1ad6af2
# a scan flop's SE pin). The session is then dropped, with the database as it was before it;
# the named pin's net loses its wires and the session starts again, at most five times.
#
# Returns summary lines; drt::step_end writes the violations left to 'report'.

proc rxeq_eco_step_args {pass} {
  if {$pass < 2} {
    return [list 7 [lindex {-2 -5} $pass] 3 8 32 8 0.8 1 true]
  }
  set repair [expr {$pass - 2}]
  set scale [expr {1 << min($repair / 7, 2)}]
  return [list 7 [expr {-($repair % 7)}] 8 [expr {8 * $scale}] [expr {32 * $scale}] \
    [expr {8 * $scale}] 0.8 0 false]
}

proc rxeq_eco_route_steps {report max_steps} {
  set block [ord::get_db_block]
  set stall_max [rxeq_env RXEQ_ECO_STEP_STALL 6]
  set minutes [rxeq_env RXEQ_ECO_STEP_MINUTES 600]
  set ripup_min [rxeq_env RXEQ_ECO_STEP_RIPUP_MIN 2000]
  set lines {}
  # the time budget counts from the first session, over any that start again
  set start [clock seconds]
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $report
    utl::teeStringBegin
    set failed [catch {
      detailed_route -single_step_dr -output_drc $report -verbose 1
      drt::step_dr 7 0 3 8 32 8 0.8 3 true
      set count [drt::detailed_route_num_drvs]
      set trail [list $count]
      set best $count
      set stall 0
      set stop "no violation left"
      # few violations: straight to the repair passes
      set first [expr {$count >= $ripup_min ? 0 : 2}]
      for {set pass 0} {$count > 0} {incr pass} {
        if {$pass >= $max_steps} { set stop "$max_steps passes"; break }
        if {$stall >= $stall_max} { set stop "$stall passes without a lower count"; break }
        if {[clock seconds] - $start >= 60 * $minutes} { set stop "$minutes minutes"; break }
        drt::step_dr {*}[rxeq_eco_step_args [expr {$first + $pass}]]
        set count [drt::detailed_route_num_drvs]
        lappend trail $count
        if {$count < $best} { set best $count; set stall 0 } else { incr stall }
      }
      drt::step_end
    } err]
    set messages [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $messages -> pin_name]} { error $err }
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
    if {$inst eq "NULL"} { error "$err (no instance for $pin_name)" }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} { error "$err (no net on $pin_name)" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend lines "detailed route stopped on $pin_name (DRT-1231): [$net getName] routed again, session $attempt dropped"
    puts "ECO: $pin_name has no access point; [$net getName] loses its wires, the route session starts again"
  }
  set kind [expr {$first ? "repair passes only" : "passes"}]
  lappend lines "detailed route in single steps: incremental pass, then [expr {[llength $trail] - 1}] $kind ($stop, [expr {([clock seconds] - $start) / 60}] minutes); violations after each: [join $trail {, }]"
  # drt::step_end writes the router's report of the violations left
  if {![file exists $report]} { error "ECO: the single-step route wrote no $report" }
  return $lines
}
