# Trial of a clock-tree edit in a flat session, before it is built.
#
#   FLAT_CORNER=slow CLOCK_TRIAL_DELAY='PIN:COUNT ...' CLOCK_TRIAL_BYPASS='BUFFER ...' \
#     sta -no_splash -threads 2 -exit checks/clock_trial.tcl
#
# The flat session of checks/flat_session.tcl is loaded from the final
# netlists and extractions, and the netlist is then edited in OpenSTA:
# COUNT SLVT BUFx2 cells go in ahead of each clock pin PIN, and each
# buffer BUFFER is taken out of its net (its loads move to its input). The
# new nets have no parasitics, so the figures are estimates of the edit,
# not of a routed build. The flat timing and the clock report then run as
# in checks/flat_timing.sh, and print their CHECK lines.
source checks/flat_session.tcl

proc trial_delay {pin_name count} {
  set pin [get_pins $pin_name]
  if {![llength $pin]} {
    puts "clock trial: no pin $pin_name"
    session_failed trial-pin
  }
  set net [get_nets -of_objects $pin]
  disconnect_pin $net $pin
  set previous $net
  set cell [get_lib_cells */BUFx2_ASAP7_75t_SL]
  for {set index 0} {$index < $count} {incr index} {
    set name clock_trial_[llength [get_cells -quiet clock_trial_*]]
    make_instance $name $cell
    set output [make_net ${name}_clock]
    connect_pin $previous $name/A
    connect_pin $output $name/Y
    set previous $output
  }
  connect_pin $previous $pin_name
  puts "clock trial: $count delay cells ahead of $pin_name"
}

proc trial_bypass {buffer} {
  if {![llength [get_cells -quiet $buffer]]} {
    puts "clock trial: no cell $buffer"
    session_failed trial-cell
  }
  set input [get_nets -of_objects [get_pins $buffer/A]]
  set output [get_nets -of_objects [get_pins $buffer/Y]]
  foreach pin [get_pins -of_objects $output] {
    if {[get_full_name $pin] eq "$buffer/Y"} continue
    disconnect_pin $output $pin
    connect_pin $input $pin
  }
  puts "clock trial: $buffer taken out"
}

# The edits are made in a procedure, so that no name of theirs meets the
# clock report's globals.
proc trial_edits {} {
  set edits 0
  if {[info exists ::env(CLOCK_TRIAL_DELAY)]} {
    foreach item $::env(CLOCK_TRIAL_DELAY) {
      if {![regexp {^(.+):(\d+)$} $item -> pin cells]} {
        puts "clock trial: cannot read $item"
        session_failed trial-argument
      }
      trial_delay $pin $cells
      incr edits
    }
  }
  if {[info exists ::env(CLOCK_TRIAL_BYPASS)]} {
    foreach buffer $::env(CLOCK_TRIAL_BYPASS) {
      trial_bypass $buffer
      incr edits
    }
  }
  if {!$edits} {
    puts "clock trial: no edit given"
    session_failed trial-argument
  }
}
trial_edits
source checks/flat_timing.tcl
source checks/clock_report.tcl
exit [info exists failed_checks]
