# Slice budget model
#
# Usage: tclsh flow/vtu/budget_model.tcl LIB LATENCY SDC CORNER OUT
#
# The top's repair reads this model in place of the slice's timing view, so
# that the top's side of every functional boundary path meets the slice's port
# budget rather than the slice's real delays. The budgets count from the
# slice's reference, its registers' mean clock arrival behind the clock pin
# (LATENCY). At the slow corner each input's setup and each output's clock to
# output are moved out to the budget; at the fast corner each input's hold and
# each output's earliest change. A value is never made looser than the view's
# own. Scan and test pins keep the view's arcs, since shift has budgets of its
# own.

lassign $argv lib_file latency_file sdc_file corner out_file
if {$out_file eq "" || $corner ni {slow fast}} {
  puts stderr "budget_model: usage: tclsh budget_model.tcl LIB LATENCY SDC slow|fast OUT"
  exit 2
}

proc fail {message} {
  puts stderr "budget_model: FAIL: $message"
  exit 1
}

# Read a whole file
proc slurp {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Read the reference latency
set latency [string trim [slurp $latency_file]]
if {![string is double -strict $latency] || $latency <= 0} {
  fail "$latency_file holds no latency: '$latency'"
}

# Read the period, the uncertainties and the port budgets from the slice's constraints
set sdc [slurp $sdc_file]
set patterns {
  period        {create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)}
  setup_margin  {set_clock_uncertainty\s+-setup\s+([0-9.]+)}
  hold_margin   {set_clock_uncertainty\s+-hold\s+([0-9.]+)}
  input_max     {set_input_delay\s+\S+\s+-max\s+([0-9.]+)}
  input_min     {set_input_delay\s+\S+\s+-min\s+([0-9.]+)}
  output_max    {set_output_delay\s+\S+\s+-max\s+([0-9.]+)}
  output_min    {set_output_delay\s+\S+\s+-min\s+([0-9.]+)}
}
foreach {name pattern} $patterns {
  set found [regexp -all -inline -- $pattern $sdc]
  if {[llength $found] != 2} {
    fail "$sdc_file: expected one match of $name, found [expr {[llength $found] / 2}]"
  }
  set $name [lindex $found 1]
}

# Derive each budget as a value of the model, in ps from the clock pin
# An input must reach the pin no later than input_max after the reference and
# no earlier than input_min; the top's timer adds its own uncertainty to both
# checks. An output changes no earlier than the hold uncertainty less
# output_min after the reference, and is stable output_max plus the setup
# uncertainty before the next edge.
set setup_budget [expr {$period - $setup_margin - $latency - $input_max}]
set hold_budget [expr {$latency + $input_min - $hold_margin}]
set late_output [expr {$latency + $period - $setup_margin - $output_max}]
set early_output [expr {$latency + $hold_margin - $output_min}]
puts "budget_model: $corner corner, reference $latency ps behind the clock pin"
if {$corner eq "slow"} {
  puts "budget_model: input setup at least [format %.1f $setup_budget] ps, output clock to output at least [format %.1f $late_output] ps"
} else {
  puts "budget_model: input hold at least [format %.1f $hold_budget] ps, output clock to output at most [format %.1f $early_output] ps"
}

# Rewrite the view line by line
set pin ""
set type ""
set table ""
set changed [dict create setup 0 hold 0 late 0 early 0]
set output {}
set scan_pattern {^(scan_in|scan_out|scan_en|test_mode)}
foreach line [split [slurp $lib_file] \n] {
  if {[regexp {^\s*library\s*\(\s*(\S+)\s*\)} $line -> name]} {
    set line [string map [list $name ${name}_budget] $line]
  } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;.*)$} $line -> head numbers tail]} {
    set values [lmap value [split $numbers ,] { string trim $value }]
    set scan [regexp $scan_pattern $pin]
    set kind ""
    if {!$scan && $table in {rise_constraint fall_constraint}} {
      if {$corner eq "slow" && $type eq "setup_rising"} {
        set kind setup
        set values [lmap value $values { expr {max($value, $setup_budget)} }]
      } elseif {$corner eq "fast" && $type eq "hold_rising"} {
        set kind hold
        set values [lmap value $values { expr {max($value, $hold_budget)} }]
      }
    } elseif {!$scan && $type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      # Shift the whole load table, so that the pin keeps its load slope
      set first [lindex $values 0]
      if {$corner eq "slow"} {
        set kind late
        set offset [expr {max(0.0, $late_output - $first)}]
      } else {
        set kind early
        set offset [expr {min(0.0, $early_output - $first)}]
      }
      set values [lmap value $values { expr {$value + $offset} }]
    }
    if {$kind ne ""} {
      dict incr changed $kind
      set line $head[join [lmap value $values { format %.5f $value }] ,]$tail
    }
  }
  lappend output $line
}

# Insist that the budgets reached the arcs that they govern
if {$corner eq "slow" && ([dict get $changed setup] == 0 || [dict get $changed late] == 0)} {
  fail "no setup or clock-to-output table of a functional pin found in $lib_file"
}
if {$corner eq "fast" && ([dict get $changed hold] == 0 || [dict get $changed early] == 0)} {
  fail "no hold or clock-to-output table of a functional pin found in $lib_file"
}
set channel [open $out_file w]
puts -nonewline $channel [join $output \n]
close $channel
puts "budget_model: wrote $out_file ([join [lmap {kind count} $changed { list $kind $count }] {, }] tables)"
