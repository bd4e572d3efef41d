# Markers of the detailed router's reports, read and sorted for eco/route.tcl
#
# Both detailed_route -output_drc and drt::check_drc -output_file write three lines a marker:
#   violation type: TYPE
#     srcs: net:NAME inst:NAME ...
#     bbox = (X0, Y0) - (X1, Y1) on Layer LAYER
# read_markers returns one list {type sources layer x0 y0 x1 y1} a marker, in um. A report that
# is missing, or holds a line outside that form, is an error.
proc read_markers {file} {
  if {![file exists $file]} {
    error "marker report $file is missing"
  }
  set channel [open $file r]
  set lines [split [read $channel] "\n"]
  close $channel
  set markers {}
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    if {[string trim $line] eq ""} continue
    set number [expr {$i + 1}]
    if {![regexp {^violation type: *(.*\S) *$} $line -> type]} {
      error "$file line $number is no marker's first line: $line"
    }
    set line [lindex $lines [incr i]]
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      error "$file line [expr {$i + 1}] gives no sources of the marker at line $number: $line"
    }
    set line [lindex $lines [incr i]]
    if {![regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)\s*$} \
          $line -> x0 y0 x1 y1 layer]} {
      error "$file line [expr {$i + 1}] gives no box of the marker at line $number: $line"
    }
    lappend markers [list $type [string trim $sources] $layer $x0 $y0 $x1 $y1]
  }
  return $markers
}

# The objects that a marker's sources name, as {net|inst NAME} pairs. Any other word is an error.
proc marker_objects {sources} {
  set objects {}
  foreach word [regexp -all -inline {\S+} $sources] {
    if {![regexp {^(net|inst|obs|pin):(.+)$} $word -> kind name]} {
      error "marker source '$word' is neither a net, a cell, an obstruction nor a pin"
    }
    if {$kind in {net inst}} {
      lappend objects [list $kind $name]
    }
  }
  return $objects
}

# Sort one marker. net_class is a command prefix that takes a net's name and returns listed,
# held or other (supply and special nets); new_cells is a dict whose keys are the new cells.
# Returns {ours held_nets}: ours is 1 where the marker names a listed net or a new cell, and
# held_nets lists the held nets that it names.
proc sort_marker {sources net_class new_cells} {
  set ours 0
  set held {}
  foreach object [marker_objects $sources] {
    lassign $object kind name
    if {$kind eq "inst"} {
      if {[dict exists $new_cells $name]} {
        set ours 1
      }
      continue
    }
    switch -- [{*}$net_class $name] {
      listed {set ours 1}
      held {lappend held $name}
      other {}
      default {error "net class of $name is neither listed, held nor other"}
    }
  }
  return [list $ours [lsort -unique $held]]
}
