# Test of eco/markers.tcl, which eco/route.tcl uses to read and sort the router's markers.
# Run with tclsh from the project's root. The cases are in tests/cases/eco_markers: good.rpt is
# written in the router's format with markers of run 09b; each other file breaks one rule of it.

source eco/markers.tcl
set cases tests/cases/eco_markers
set failures 0

proc expect {name condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $name"
  } else {
    puts "FAIL $name"
    incr ::failures
  }
}

proc expect_error {name pattern script} {
  if {[catch {uplevel 1 $script} message]} {
    if {[string match $pattern $message]} {
      puts "PASS $name: $message"
      return
    }
    puts "FAIL $name: wrong error: $message"
  } else {
    puts "FAIL $name: no error"
  }
  incr ::failures
}

# A good report: five markers, with their fields
set markers [read_markers $cases/good.rpt]
expect "five markers read" {[llength $markers] == 5}
lassign [lindex $markers 1] type sources layer x0 y0 x1 y1
expect "type, layer and box of the second" {$type eq "Lef58SpacingEndOfLine" && $layer eq "M2" && $x0 == 16.619 && $y1 == 45.558}
expect "escaped cell name kept as written" {[lindex [marker_objects $sources] 1 1] eq {u_ahb.integ_count_q\[16\]$_SDFF_PP0_}}
expect "empty report: no markers" {[llength [read_markers $cases/empty.rpt]] == 0}

# Sorting, with a table in place of the database
set classes {_00281_ held eco_net_06969 listed _05984_ held _16015_ held _32878_ held eco_net_38862 listed
  VSS other eco_net_00374 listed}
proc table_class {classes name} {
  return [dict get $classes $name]
}
set net_class [list table_class $classes]
set new_cells [dict create {u_ahb.integ_count_q\[16\]$_SDFF_PP0_} 1]
set sorted [lmap marker $markers {sort_marker [lindex $marker 1] $net_class $new_cells}]
expect "held net beside a listed net" {[lindex $sorted 0] eq {1 _00281_}}
expect "held net beside a new cell" {[lindex $sorted 1] eq {1 _05984_}}
expect "held nets alone" {[lindex $sorted 2] eq {0 {_16015_ _32878_}}}
expect "listed net alone" {[lindex $sorted 3] eq {1 {}}}
expect "listed net and supply" {[lindex $sorted 4] eq {1 {}}}

# Bad inputs, each of which must stop the route stage
expect_error "missing report" "*is missing*" {read_markers $cases/no_such.rpt}
expect_error "truncated marker" "*gives no sources*" {read_markers $cases/truncated.rpt}
expect_error "box without layer" "*gives no box*" {read_markers $cases/no_layer.rpt}
expect_error "unknown source" "*neither a net*" {
  foreach marker [read_markers $cases/unknown_source.rpt] {
    marker_objects [lindex $marker 1]
  }
}
expect_error "net of no class" "*neither listed, held nor other*" {
  sort_marker {net:_00281_} {apply {{name} {return fixed}}} {}
}

if {$failures} {
  puts "eco_markers: $failures FAILED"
  exit 1
}
puts "eco_markers: all passed"
