# ============================================================================
# port_window.tcl  Setup and hold of the paths from input ports, with their hold buffers
# ============================================================================
# Sourced by flat_timing.tcl once the design, parasitics and constraints of a session
# are read (FLAT_PORT_WINDOW names the output). For each input port that matches
# FLAT_PORT_PATTERN, the worst path to each of its ends: setup and hold slack at the
# end, and each hold buffer on the path with its late and early delay. A report, not a check: it
# passes or fails nothing. scripts/port_window.py joins the SS and FF sessions.

set out [open $::env(FLAT_PORT_WINDOW) w]
puts $out "port\tend\tsetup_ps\thold_ps\thold_buffers"
set paths 0
foreach port [get_ports -filter "direction == input" $::env(FLAT_PORT_PATTERN)] {
  foreach path [find_timing_paths -from $port -path_delay max -group_path_count 50 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set buffers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![regexp {^(hold\d+)/Y$} [get_full_name $pin] -> name]} continue
      set input [get_pins $name/A]
      set late  [expr {[get_property $pin arrival_max] - [get_property $input arrival_max]}]
      set early [expr {[get_property $pin arrival_min] - [get_property $input arrival_min]}]
      lappend buffers [format "%s:%.1f:%.1f" $name $late $early]
    }
    puts $out [format "%s\t%s\t%.1f\t%.1f\t%s" [get_full_name $port] [get_full_name $end] \
      [get_property $end slack_max] [get_property $end slack_min] [join $buffers " "]]
    incr paths
  }
}
close $out
if {!$paths} {
  puts "FAIL  port_window/$session  no path from an input port matching $::env(FLAT_PORT_PATTERN)"
  exit 1
}
puts "port_window/$session: $paths paths in $::env(FLAT_PORT_WINDOW)"
