# Detailed routing after the second timing ECO

source flow/lib/flow.tcl

# Route the changed nets beside the old wires, each attempt in a session of
# its own
# The router can stop with DRT-1231 at a pin of an untouched net that it
# ripped up near the changes, for want of an access point (run R9, at 20% of
# its third pass). The nets of those pins lose their wires too and the next
# attempt starts again from the ECO's database. Pins found by an earlier run
# on the same database are kept.
set channel [open $out/eco2.changes]
set count [string trim [read $channel]]
close $channel
set routed $out/eco2_routed.odb
set pins $out/eco2_pins.txt
set database "# [lindex [exec sha1sum $out/eco2.odb] 0]"
set kept 0
if {[file exists $pins]} {
  set channel [open $pins]
  set kept [expr {[gets $channel] eq $database}]
  close $channel
}
file delete -force $routed
if {!$kept} {
  set channel [open $pins w]
  puts $channel $database
  close $channel
}
if {$count > 0} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log $out/eco2_route_$attempt.log
    puts "flow: eco2: routing attempt $attempt, log in $log"
    set failed [catch {
      exec env PIN_LIST=$pins ROUTED=$routed \
        openroad -exit -no_splash -threads $::env(THREADS) flow/lib/eco2_detail.tcl >$log 2>@1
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
    if {![llength $missing]} {
      error "routing attempt $attempt failed, see $log"
    }
    set channel [open $pins a]
    foreach {match pin} $missing {
      puts "flow: eco2: no access point at $pin"
      puts $channel $pin
    }
    close $channel
  }
  if {![file exists $routed]} {
    error "no route after three attempts"
  }
  open_stage eco2_routed
} else {
  puts "flow: eco2: nothing changed, no routing"
  open_stage eco2
}

fill_rows {L R SL}
save_stage eco2_route
