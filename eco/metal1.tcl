source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] metal1_cones.tcl]

read_kit
read_db $::env(DCAL_BASE_DB)
file mkdir $build/reports $build/work
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_loads 8
set held_layers {Metal5 TopMetal1 Via4 TopVia1}

# register names of the RTL, with the polarity that synthesis stored them in
set registers [dict create]
set file [open $::env(DCAL_REGISTERS)]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line \t] source fate instance pin polarity
  if {$fate eq "kept"} { dict set registers $source [list $instance [expr {$polarity eq "inverted"}]] }
}
close $file

proc register {name} {
  if {![dict exists $::registers $name]} { stop "register $name is not in the register record" }
  lassign [dict get $::registers $name] instance inverted
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} { stop "register $name ($instance) is not in the database" }
  return [list $inst $inverted]
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# a net and its copies through buffers and inverters, each with its polarity against the first
proc copies {net polarity} {
  set found [list [list $net $polarity]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName] -> kind]} continue
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[copies [$out getNet] [expr {$polarity ^ ($kind eq "inv")}]]
      }
    }
  }
  return $found
}

proc held_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set dbshape [odb::dbWirePathShape_shape_get $shape]
      if {[$dbshape isVia]} {
        set via [$dbshape getTechVia]
        if {$via eq "NULL"} { set via [[$dbshape getVia] getTechVia] }
        foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
          if {[$layer getName] in $::held_layers} { return 1 }
        }
      } elseif {[[$dbshape getTechLayer] getName] in $::held_layers} {
        return 1
      }
    }
  }
  return 0
}

# a net that carries the value (or with want = 1 the complement) of a register or port, with room for one
# more load and no wiring on the held layers; nearest copies first
proc source_net {reference uses} {
  regexp {^(q|nq|in):(.*)$} $reference -> kind name
  if {$kind eq "in"} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { stop "port $name is not in the database" }
    set candidates [lrange [copies [$bterm getNet] 0] 1 end]
    set want 0
  } else {
    lassign [register $name] inst inverted
    set candidates [copies [[$inst findITerm Q] getNet] $inverted]
    set want [expr {$kind eq "nq"}]
  }
  foreach candidate $candidates {
    lassign $candidate net polarity
    if {$polarity == $want && [signal_loads $net] + $uses <= $::max_loads} { return $net }
  }
  stop "no copy of $reference has room for another load"
}

# references resolved before any change
set gate_kind [dict create]
set gate_inputs [dict create]
foreach {name kind inputs} $cones {
  dict set gate_kind $name $kind
  dict set gate_inputs $name $inputs
}
set uses [dict create]
foreach {name kind inputs} $cones {
  foreach reference $inputs { dict incr uses $reference }
}
set nets [dict create]
foreach {name kind inputs} $cones {
  foreach reference $inputs {
    if {[dict exists $nets $reference] || $reference eq "tie" || [dict exists $gate_kind $reference] || $reference eq "seen_n"} continue
    if {[regexp {^d:(.*)$} $reference -> register_name]} {
      lassign [register $register_name] inst
      dict set nets $reference [[$inst findITerm D] getNet]
    } else {
      dict set nets $reference [source_net $reference [dict get $uses $reference]]
    }
  }
}

# where each gate wants to be: the mean of the cells it connects to, found again once its neighbours have spares
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  stop "net [$net getName] has no driver"
}

set fixed_points [dict create]
foreach {name kind inputs} $cones {
  set points {}
  foreach reference $inputs {
    if {[dict exists $nets $reference]} { lappend points [driver_place [dict get $nets $reference]] }
  }
  dict set fixed_points $name $points
}
foreach {register gate} $next_states {
  lassign [register $register] inst
  dict lappend fixed_points $gate [centre $inst]
}
foreach {register seed gate} $forced {
  lassign [register $register] inst
  dict lappend fixed_points $gate [centre $inst]
}

# spares by kind, every one still on its ties, in the groups within reach of the changed units: a group's
# centre within the spare reach of one of their cells
set group_points [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_} [$inst getName] -> group]} { dict lappend group_points $group [centre $inst] }
}
set unit_points {}
foreach inst [$block getInsts] {
  foreach unit $changed_units {
    if {[string match $unit.* [$inst getName]]} { lappend unit_points [centre $inst] }
  }
}
set reach [expr {$spare_reach * $dbu}]
set in_reach [dict create]
dict for {group points} $group_points {
  lassign [mean $points] gx gy
  foreach point $unit_points {
    if {hypot([lindex $point 0] - $gx, [lindex $point 1] - $gy) <= $reach} {
      dict set in_reach $group 1
      break
    }
  }
}
set free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] && $kind ne "tie" && [dict exists $in_reach $group]} {
    dict lappend free $kind $inst
  }
}
puts "spare groups within reach of [join $changed_units {, }]: [dict size $in_reach]"

# a spare is set aside when another net's wiring on Metal1 or Metal2 runs over one of its pins, within a Metal2
# spacing on either side, for the pin's whole height: the changed nets are routed with every other net held, and
# such a pin has no place left for a via
set spacing [expr {round(0.21 * $dbu)}]
set tile [expr {10 * $dbu}]
set pin_tiles [dict create]
dict for {kind insts} $free {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
      set box [$iterm getBBox]
      set pin [list $iterm [expr {[$box xMin] - $spacing}] [$box yMin] [expr {[$box xMax] + $spacing}] [$box yMax]]
      for {set tx [expr {[lindex $pin 1] / $tile}]} {$tx <= [lindex $pin 3] / $tile} {incr tx} {
        for {set ty [expr {[lindex $pin 2] / $tile}]} {$ty <= [lindex $pin 4] / $tile} {incr ty} {
          dict lappend pin_tiles $tx,$ty $pin
        }
      }
    }
  }
}
set over [dict create]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} continue
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
        if {![dict exists $pin_tiles $tx,$ty]} continue
        foreach pin [dict get $pin_tiles $tx,$ty] {
          lassign $pin iterm px0 py0 px1 py1
          if {$x1 < $px0 || $x0 > $px1 || $y1 < $py0 || $y0 > $py1} continue
          if {[$iterm getNet] eq $net} continue
          dict lappend over $iterm [list [expr {max($y0, $py0)}] [expr {min($y1, $py1)}]]
        }
      }
    }
  }
}
set covered [dict create]
dict for {iterm spans} $over {
  set box [$iterm getBBox]
  set reached [$box yMin]
  foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
    lassign $span low high
    if {$low > $reached} break
    set reached [expr {max($reached, $high)}]
  }
  if {$reached >= [$box yMax]} { dict set covered [[$iterm getInst] getName] 1 }
}
dict for {kind insts} $free {
  dict set free $kind [lmap inst $insts { if {[dict exists $covered [$inst getName]]} continue; set inst }]
}
puts "spares set aside under other nets' wiring: [dict size $covered]"

proc neighbours {name} {
  set found {}
  foreach {other kind inputs} $::cones {
    if {$name in $inputs || ($name eq "seen" && "seen_n" in $inputs)} { lappend found $other }
    if {$other eq $name} {
      foreach reference $inputs {
        if {[dict exists $::gate_kind $reference]} { lappend found $reference }
        if {$reference eq "seen_n"} { lappend found seen }
      }
    }
  }
  return $found
}


set all_fixed {}
dict for {name points} $fixed_points { lappend all_fixed {*}$points }
set middle [mean $all_fixed]
set assigned [dict create]
for {set round 0} {$round < 3} {incr round} {
  set taken {}
  set next [dict create]
  foreach {name kind inputs} $cones {
    set points [dict get $fixed_points $name]
    foreach other [neighbours $name] {
      if {[dict exists $assigned $other]} { lappend points [centre [dict get $assigned $other]] }
    }
    if {$points eq ""} { set points [list $middle] }
    lassign [mean $points] x y
    set best {}
    foreach inst [dict get $free $kind] {
      if {$inst in $taken} continue
      lassign [centre $inst] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { stop "no free spare $kind is left for $name" }
    lappend taken [lindex $best 1]
    dict set next $name [lindex $best 1]
  }
  set assigned $next
}

# then shorter wires: a gate moves to another free spare of its kind, or swaps with a gate of its kind,
# while the sum of the half perimeters to the fourth power falls, which keeps any one net from growing long, since
# the spares are of the weakest drive
set patch_nets {}
foreach {name kind inputs} $cones {
  set gates [list $name]
  set fixed {}
  foreach {other other_kind other_inputs} $cones {
    if {$name in $other_inputs || ($name eq "seen" && "seen_n" in $other_inputs)} { lappend gates $other }
  }
  foreach {register gate} [concat $next_states [lmap {register seed gate} $forced { list $register $gate }]] {
    if {$gate eq $name} {
      lassign [register $register] inst
      lappend fixed [centre $inst]
    }
  }
  lappend patch_nets [list $fixed $gates]
}
dict for {reference net} $nets {
  set gates {}
  foreach {name kind inputs} $cones {
    if {$reference in $inputs} { lappend gates $name }
  }
  lappend patch_nets [list [list [driver_place $net]] $gates]
}
proc wire_length {} {
  set total 0
  foreach patch_net $::patch_nets {
    lassign $patch_net points gates
    foreach gate $gates { lappend points [centre [dict get $::assigned $gate]] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set half [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    set total [expr {$total + $half * $half * $half * $half}]
  }
  return $total
}
proc wire_longest {} {
  set longest 0
  foreach patch_net $::patch_nets {
    lassign $patch_net points gates
    foreach gate $gates { lappend points [centre [dict get $::assigned $gate]] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set longest [expr {max($longest, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu)}]
  }
  return $longest
}
set length [wire_length]
for {set pass 0} {$pass < 20} {incr pass} {
  set improved 0
  foreach {name kind inputs} $cones {
    set used [dict values $assigned]
    foreach inst [dict get $free $kind] {
      set current [dict get $assigned $name]
      if {$inst eq $current} continue
      set other {}
      dict for {gate spare} $assigned {
        if {$spare eq $inst} { set other $gate }
      }
      dict set assigned $name $inst
      if {$other ne ""} { dict set assigned $other $current }
      set trial [wire_length]
      if {$trial < $length} {
        set length $trial
        set improved 1
      } else {
        dict set assigned $name $current
        if {$other ne ""} { dict set assigned $other $inst }
      }
    }
  }
  if {!$improved} break
}
puts [format "spares chosen, the longest net's half perimeter %.0f um" [wire_longest]]

# the spare flop's clock: a leaf net of the ring clock that reaches its port through buffers and inverters
# alone (a gated leaf misses the cycle of an error) and drives fewer than the limit
set flop [dict get $assigned seen]
lassign [centre $flop] flop_x flop_y
set leaves {}
set pending [list [[$block findBTerm ring_clk] getNet]]
while {$pending ne ""} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_\d+$} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks > 0 && [signal_loads $net] < $max_loads && ![held_wiring $net]} {
    lassign [driver_place $net] x y
    lappend leaves [list [expr {hypot($x - $flop_x, $y - $flop_y)}] $net]
  }
}
if {$leaves eq ""} { stop "no ungated leaf of ring_clk has room for another sink" }
set leaf [lindex [lsort -real -index 0 $leaves] 0 1]

# its reset: the ring domain's reset, as ring_lost[0] has it, taken from the copy of that net through buffers
# that lies nearest and has room for another load
lassign [register {u_regs.ring_lost[0]}] reference
set root [[$reference findITerm RESET_B] getNet]
while {[set driver [$root getFirstOutput]] ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
  set root [[[$driver getInst] findITerm A] getNet]
}
set resets {}
foreach candidate [copies $root 0] {
  lassign $candidate net polarity
  if {$polarity != 0 || [signal_loads $net] >= $max_loads || [held_wiring $net]} continue
  lassign [driver_place $net] x y
  lappend resets [list [expr {hypot($x - $flop_x, $y - $flop_y)}] $net]
}
if {$resets eq ""} { stop "no copy of the ring domain's reset has room for another load" }
set reset [lindex [lsort -real -index 0 $resets] 0 1]

# the pin of the scrambler's load that carries SEED[0]: an input of the cell on the state's D pin, on a copy of
# the seed register whose value is SEED[0] itself
set forced_pins {}
foreach {register seed gate} $forced {
  lassign [register $register] inst
  set next_cell [[[$inst findITerm D] getNet] getFirstOutput]
  if {$next_cell eq "NULL"} { stop "the D pin of $register has no driver" }
  lassign [register $seed] seed_inst inverted
  set seed_copies [copies [[$seed_inst findITerm Q] getNet] $inverted]
  set pin {}
  foreach iterm [[$next_cell getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach candidate $seed_copies {
      lassign $candidate net polarity
      if {$net eq [$iterm getNet] && $polarity == 0} { set pin $iterm }
    }
  }
  if {$pin eq ""} { stop "no input of the cell on $register/D carries $seed" }
  lappend forced_pins $pin $gate
}

# the changes, with the nets that gain or lose pins
set changed [dict create]
set losing [dict create]
set gained [dict create]
proc touch {net} { dict set ::changed [$net getName] $net }
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set ::losing [$old getName] 1 }
  dict lappend ::gained [$net getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  foreach each [list $old $net] {
    if {$each ne "NULL"} {
      dict set ::kept_flag [$each getName] [$each isDoNotTouch]
      $each setDoNotTouch 0
      touch $each
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach each [list $old $net] {
    if {$each ne "NULL"} { $each setDoNotTouch [dict get $::kept_flag [$each getName]] }
  }
}
set kept_flag [dict create]
set late [dict create]
set pin_order {inv {A} buf {A} nand2 {A B} nor2 {A B} and2 {A B} or2 {A B} xor2 {A B} nand3 {A B C} nor3 {A B C}
  mux2 {A0 A1 S} dfrbp {D}}

set used [open $build/reports/spares_used.txt w]
puts $used "# cell\tmaster\tpin\tnet\tserves"
foreach {name kind inputs} $cones {
  set inst [dict get $assigned $name]
  $inst setDoNotTouch 0
  set output [odb::dbNet_create $block m1_$name]
  dict set losing m1_$name 1
  set pins [lmap pin [dict get $pin_order $kind] { $inst findITerm $pin }]
  foreach iterm $pins reference $inputs {
    if {$reference eq "" || $reference eq "tie"} continue
    if {[dict exists $nets $reference]} {
      move_pin $iterm [dict get $nets $reference]
    } elseif {$reference eq "seen_n"} {
      dict set late $iterm m1_seen_n
    } else {
      dict set late $iterm m1_$reference
    }
  }
  if {$kind eq "dfrbp"} {
    move_pin [$inst findITerm CLK] $leaf
    move_pin [$inst findITerm RESET_B] $reset
    [$inst findITerm Q] connect $output
    set inverse [odb::dbNet_create $block m1_${name}_n]
    dict set losing m1_${name}_n 1
    [$inst findITerm Q_N] connect $inverse
    touch $inverse
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
  }
  touch $output
}
dict for {iterm net_name} $late { move_pin $iterm [$block findNet $net_name] }
foreach {register gate} $next_states {
  lassign [register $register] inst
  move_pin [$inst findITerm D] [$block findNet m1_$gate]
}
foreach {pin gate} $forced_pins { move_pin $pin [$block findNet m1_$gate] }

# the list of used spares, every signal pin with its net and what the spare now serves
proc serving {name} {
  set best ""
  foreach {prefix text} $::serves {
    if {[string match $prefix* $name] && [string length $prefix] > [string length $best]} { set best $prefix }
  }
  if {$best eq ""} { stop "gate $name serves nothing in the list" }
  return [dict get $::serves $best]
}
foreach {name kind inputs} $cones {
  set inst [dict get $assigned $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    puts $used [join [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [string map {\\ {}} $net] [serving $name]] \t]
  }
  $inst setDoNotTouch 1
}
close $used

# each changed net is routed again whole, unless it only gains pins and has wiring on the held layers, which
# it then keeps, with a branch to each new pin
set file [open $build/reports/changed_nets.txt w]
set whole 0
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set held [held_wiring $net]
  if {[dict exists $losing $name] || !$held} {
    if {$held} { stop "changed net $name loses a pin and is wired on a held layer" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $file "$name\twhole"
    incr whole
  } else {
    puts $file "$name\tbranch\t[join [dict get $gained $name] ,]"
  }
}
close $file
puts "metal revision 1: [expr {[llength $cones] / 3}] spares used, [dict size $changed] nets changed, $whole of them routed whole, clock leaf [$leaf getName], reset [$reset getName]"

write_def $build/work/patched.def
