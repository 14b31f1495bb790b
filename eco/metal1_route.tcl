source [file join [file dirname [info script]] .. flow common.tcl]

# a scratch session from the patched DEF: every net but the changed ones is held as special wiring, so that
# the router can move none of them, and only the changed nets are routed, on Metal2 to Metal4
read_kit
read_def $build/work/patched.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set whole {}
set branches {}
set file [open $build/reports/changed_nets.txt]
while {[gets $file line] >= 0} {
  lassign [split $line \t] name kind pins
  if {$kind eq "whole"} {
    lappend whole $name
  } else {
    lappend branches $name [split $pins ,]
  }
}
close $file

# a branch is a net of its own in this session, from the new pins to the net's driver, whose
# own wiring there is left out so that the router can reach it; its wires join the net again in the patched DEF
set branch_map [open $build/work/branches.txt w]
set anchors [dict create]
set count 0
foreach {name pins} $branches {
  set net [$block findNet $name]
  if {$net eq "NULL"} { stop "changed net $name is not in the patched DEF" }
  set branch [odb::dbNet_create $block m1_branch_$count]
  set new_pins {}
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lappend new_pins $iterm
  }
  # the driver's output, whose pin is long enough for a second via beside the old one
  set anchor [$net getFirstOutput]
  if {$anchor eq "NULL"} { stop "changed net $name has no driver for its branch" }
  foreach iterm [list {*}$new_pins $anchor] {
    $iterm disconnect
    $iterm connect $branch
  }
  set anchor_box [$anchor getBBox]
  dict set anchors $name [list [$anchor_box xMin] [$anchor_box yMin] [$anchor_box xMax] [$anchor_box yMax]]
  puts $branch_map "m1_branch_$count\t$name"
  incr count
}
close $branch_map

# every other routed net becomes special, its segments and patches as exact rectangles and its vias as they
# are; at a branch's old pin the net's wiring is left out, but for its cuts and upper metal, which stay as
# obstructions so that the new via keeps its distance from the old one
set held 0
set iterator [odb::dbWireShapeItr]
set box [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {$name in $whole || [string match m1_branch_* $name]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { stop "net $name is neither routed nor changed" }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $box]} {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getVia] }
      lassign [$box getViaXY] x y
    }
    if {[dict exists $anchors $name]} {
      lassign [dict get $anchors $name] ax0 ay0 ax1 ay1
      if {[$box xMax] >= $ax0 && [$box xMin] <= $ax1 && [$box yMax] >= $ay0 && [$box yMin] <= $ay1} {
        if {[$box isVia]} {
          foreach part [$via getBoxes] {
            if {[[$part getTechLayer] getName] eq "Metal1"} continue
            odb::dbObstruction_create $block [$part getTechLayer] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]
          }
        } elseif {[[$box getTechLayer] getName] ne "Metal1"} {
          odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        continue
      }
    }
    if {[$box isVia]} {
      odb::dbSBox_create $swire $via $x $y IOWIRE
    } else {
      # a special wire needs an even width one way; a patch odd both ways grows by a nanometre here
      set x1 [$box xMax]
      if {([$box xMax] - [$box xMin]) % 2 && ([$box yMax] - [$box yMin]) % 2} { incr x1 }
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] $x1 [$box yMax] IOWIRE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held, routed whole: [llength $whole], branches: $count"

set_routing_layers -signal Metal2-Metal4
global_route -guide_file $build/work/scratch.guide -congestion_report_file $build/reports/metal1_congestion.rpt
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 -output_drc $build/reports/metal1_route_drc.rpt -verbose 1
# the held wires, cut into rectangles, read as violations of their own here; the router's own report counts the
# changed nets, and the whole layout is checked once their wires are back in the patched DEF
if {![file exists $build/reports/metal1_route_drc.rpt]} { stop "the router wrote no report" }
set routed [dict create]
foreach name $whole { dict set routed $name 1 }
for {set index 0} {$index < $count} {incr index} { dict set routed m1_branch_$index 1 }
set violations 0
set report [read [set file [open $build/reports/metal1_route_drc.rpt]]][close $file]
foreach {all sources} [regexp -all -inline {srcs:([^\n]*)} $report] {
  foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
    if {[dict exists $routed $name]} {
      incr violations
      break
    }
  }
}
puts "router violations on the changed nets: $violations"
if {$violations > 0} { stop "the changed nets leave $violations router violations, see $build/reports/metal1_route_drc.rpt" }
write_def $build/work/scratch.def
