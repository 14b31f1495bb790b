# useful skew at the estimate macros, sourced by the clock tree stage once the tree is built and before repair.
# each macro's clock pin moves to a tree net nearer the root, so that the macro reads earlier; the time comes from
# the paths into the macro, which are held by hold and not by setup
set block [ord::get_db_block]
set report_file [open $build/reports/useful_skew.txt w]

proc note {text} {
  puts $::report_file $text
  puts $text
}

# estimate macros and their clock pins
set macros {}
set clock_iterms {}
foreach inst [$block getInsts] {
  if {![string match $est_master [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend macros [$inst getName]
      lappend clock_iterms $iterm
    }
  }
}
if {[llength $macros] != 3} { stop "expected three estimate macros on the clock tree, found [llength $macros]" }

# capture registers: every register that a macro output reaches
set capture {}
foreach macro $macros {
  foreach pin [get_fanout -from [get_pins $macro/A_DOUT*] -flat -endpoints_only] {
    lappend capture [get_full_name [get_cells -of_objects $pin]]
  }
}
set capture [lsort -unique $capture]
set units [lsort -unique [lmap name $capture { lindex [split $name .] 0 }]]
note "estimate macros: $macros"
note "capture registers: [llength $capture] in $units"
if {[lsort $units] ne {u_cancel u_update}} { stop "capture registers outside u_cancel and u_update: $units" }

proc clock_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc mean_capture_arrival {} {
  set sum 0.0
  foreach register $::capture {
    set pin [get_pins -quiet $register/CLK]
    if {$pin eq ""} { stop "capture register $register has no CLK pin" }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $::capture]}
}

# worst path of one kind on one side of the macros, as slack, start and end
proc worst {kind side} {
  set macros [get_cells $::macros]
  set capture [get_cells $::capture]
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  if {$side eq "into"} {
    set ends [find_timing_paths -to $macros -path_delay $delay -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -from $macros -to $capture -path_delay $delay -group_path_count 1 -sort_by_slack]
  }
  if {[llength $ends] == 0} { stop "no $kind path $side the estimate macros" }
  set path [lindex $ends 0]
  list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc report_sides {label} {
  note "$label"
  foreach kind {setup hold} {
    foreach side {into out} {
      lassign [worst $kind $side] slack start end
      note [format "  %-5s %-4s %7.3f ns  %s -> %s" $kind $side $slack $start $end]
    }
  }
  note [format "  mean clock arrival at the capture registers %.3f ns" [mean_capture_arrival]]
  foreach iterm $::clock_iterms {
    note [format "  %s on %s, clock arrival %.3f ns" [$iterm getName] [[$iterm getNet] getName] \
      [clock_arrival [$iterm getName]]]
  }
}

report_sides "before skew"
set before_arrival {}
foreach iterm $clock_iterms {
  dict set before_arrival [$iterm getName] [clock_arrival [$iterm getName]]
}

# the skew that the receiving ends allow: the macros' inputs lose it in setup, the capture registers in hold
set into_setup [lindex [worst setup into] 0]
set out_hold [lindex [worst hold out] 0]
set allowed [expr {min(($into_setup - $skew_margin) / $skew_factor, ($out_hold - $skew_margin) / $skew_factor)}]
set target [expr {min($skew_target, $allowed)}]
note [format "skew allowed %.3f ns, target %.3f ns" $allowed $target]
if {$target <= 0} { stop "the receiving ends leave no room for skew" }

set moved {}

# each clock pin goes to the upstream tree net whose arrival lies nearest the target, through buffers only, so
# that a macro never changes clock gate, on a net with room under the fanout limit
foreach iterm $clock_iterms {
  set pin [$iterm getName]
  set arrival [clock_arrival $pin]
  set best ""
  set best_error 1e9
  set candidates {}
  set net [$iterm getNet]
  while 1 {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![string match $clock_buffer_pattern $driver_master]} break
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {[llength [$net getBTerms]] > 0} break
    set loads [expr {[llength [$net getITerms]] - 1}]
    set net_arrival [clock_arrival [$input getName]]
    set skew [expr {$arrival - $net_arrival}]
    if {$skew > $allowed} break
    set error [expr {abs($skew - $target)}]
    if {$loads < $cts_cluster_size && $error < $best_error} {
      set best $net
      set best_error $error
    }
    if {$loads < $cts_cluster_size} { lappend candidates $net }
  }

  # with skew_by_trial set, the pin tries each net with room and keeps the one whose timed arrivals lie nearest the
  # target, at this macro and at those moved before it, since a net that runs far from the pin arrives later than its
  # own loads show, and a macro on a trunk net slows the subtrees below it; a tie goes to this macro's own error
  if {[info exists skew_by_trial] && $skew_by_trial} {
    set best ""
    set best_error 1e9
    set best_own 1e9
    set start [$iterm getNet]
    foreach candidate $candidates {
      $iterm disconnect
      $iterm connect $candidate
      estimate_parasitics -placement
      set fits 1
      set error 0.0
      foreach other [concat $moved [list $iterm]] {
        set other_skew [expr {[dict get $before_arrival [$other getName]] - [clock_arrival [$other getName]]}]
        if {$other_skew > $allowed} { set fits 0 }
        set error [expr {max($error, abs($other_skew - $target))}]
      }
      set own [expr {abs([dict get $before_arrival $pin] - [clock_arrival $pin] - $target)}]
      note [format "  %s on %s: earlier by %.3f ns, worst error %.3f ns" $pin [$candidate getName] \
        [expr {[dict get $before_arrival $pin] - [clock_arrival $pin]}] $error]
      if {$fits && ($error < $best_error - 1e-6 || ($error <= $best_error + 1e-6 && $own < $best_own))} {
        set best $candidate
        set best_error $error
        set best_own $own
      }
    }
    $iterm disconnect
    $iterm connect $start
    lappend moved $iterm
  }
  if {$best eq ""} { stop "no tree net with room lies upstream of $pin" }
  note [format "%s: %s -> %s" $pin [[$iterm getNet] getName] [$best getName]]
  $iterm disconnect
  $iterm connect $best
}

estimate_parasitics -placement
report_sides "after skew"

# every receiving end keeps the margin for the skew that it got
set applied 0.0
foreach iterm $clock_iterms {
  set pin [$iterm getName]
  set skew [expr {[dict get $before_arrival $pin] - [clock_arrival $pin]}]
  note [format "%s clock earlier by %.3f ns" $pin $skew]
  set applied [expr {max($applied, $skew)}]
}
set needed [expr {$skew_factor * $applied + $skew_margin}]
note [format "largest skew %.3f ns; the receiving ends needed %.3f ns before it and keep %.3f ns in setup into the macros and %.3f ns in hold out of them" \
  $applied $needed [lindex [worst setup into] 0] [lindex [worst hold out] 0]]
if {$into_setup < $needed || $out_hold < $needed} { stop "the skew taken exceeds what the receiving ends allowed" }
close $report_file
