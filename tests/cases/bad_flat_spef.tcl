# ============================================================================
# bad_flat_spef.tcl  Top parasitics with one partition's clock net slowed
# ============================================================================

lassign $argv netlist instance spef bad_spef

# Clock net of the partition instance, from the top's netlist
set in [open $netlist]
set text [read $in]
close $in
if {![regexp "\\n\\s*cbr_part\\s+[string map {[ \\[ ] \\]} $instance]\\s*\\(\\s*\\.clk\\((\[^)\]+)\\)" $text -> net]} {
  puts stderr "no clock net of $instance in $netlist"
  exit 1
}
set net [string trim $net]

# Every resistance of that net 300 times larger, which delays the
# partition's whole clock by a few hundred picoseconds
set factor 300.0
set in  [open $spef]
set out [open $bad_spef w]
set index ""
set inside 0
set section ""
set changed 0
while {[gets $in line] >= 0} {
  if {$index eq "" && [regexp {^(\*\d+) (\S+)$} $line -> number name] && $name eq $net} {
    set index $number
  } elseif {[regexp {^\*D_NET (\S+)} $line -> name]} {
    set inside [expr {$name eq $index || $name eq $net}]
  } elseif {$inside && [regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
    if {$section eq "END"} { set inside 0 }
  } elseif {$inside && $section eq "RES" && [llength $line] == 4} {
    lassign $line id from to value
    set line "$id $from $to [format %g [expr {$value * $factor}]]"
    incr changed
  }
  puts $out $line
}
close $in
close $out

if {!$changed} {
  puts stderr "net $net has no resistance in $spef"
  exit 1
}
puts "$bad_spef: $changed resistances of $net ($instance clock) times $factor"
