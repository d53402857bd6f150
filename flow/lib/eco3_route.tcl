# Detailed routing after the third timing ECO

# This is the second round's route (eco2_route.tcl) for the third round. Each
# file names its round, and R14's stamps hash eco2_route.tcl, so the two join
# at the slice's next rebuild from its start.

source flow/lib/flow.tcl

# Route the changed nets beside the old wires, or else every net anew
# Routed beside the old wires, R9's and R10's changes stopped the router with
# DRT-1231 in its third pass, at SI and SE pins of untouched registers. Each
# attempt therefore also takes off the wires around every pin that has
# stopped it (eco3_detail.tcl), and a stop adds its pin and tries again. After
# three stopped attempts the stage takes every signal wire off and routes the
# level on its guides, which has never stopped so but moved R10's setup by
# 26 ps. Stops are kept with the checksum of eco3.odb, so a later run on the
# same database starts with them. Each attempt runs in a session of its own.
set channel [open $out/eco3.changes]
set count [string trim [read $channel]]
close $channel
set routed $out/eco3_routed.odb
set stops $out/eco3_stops.txt
set database "# [lindex [exec sha1sum $out/eco3.odb] 0]"
set attempts 0
if {[file exists $stops]} {
  set channel [open $stops]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines 0] ne $database} {
    file delete $stops
  } else {
    set attempts [llength [lsearch -all $lines "# attempt stopped"]]
  }
}
if {![file exists $stops]} {
  set channel [open $stops w]
  puts $channel $database
  close $channel
}
file delete -force $routed
if {$count == 0} {
  puts "flow: eco3: nothing changed, no routing"
  open_stage eco3
} else {
  while 1 {
    set every [expr {$attempts >= 3}]
    if {$every} {
      set log $out/eco3_route_every.log
    } else {
      incr attempts
      set log $out/eco3_route_changed$attempts.log
    }
    puts "flow: eco3: routing [expr {$every ? "every net" : "the changed nets"}], log in $log"
    set failed [catch {
      exec env EVERY_NET=$every ROUTED=$routed STOPS=$stops \
        openroad -exit -no_splash -threads $::env(THREADS) flow/lib/eco3_detail.tcl >$log 2>@1
    }]
    set channel [open $log]
    set text [read $channel]
    close $channel
    foreach line [split $text \n] {
      if {[string match "flow: *" $line]} {
        puts $line
      }
    }
    if {!$failed && [file exists $routed]} {
      break
    }
    set missing [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$every || ![llength $missing]} {
      error "routing failed, see $log"
    }
    set channel [open $stops a]
    puts $channel "# attempt stopped"
    foreach {match pin} $missing {
      puts "flow: eco3: no access point at $pin"
      puts $channel $pin
    }
    close $channel
  }
  open_stage eco3_routed
}

fill_rows {L R SL}
save_stage eco3_route
