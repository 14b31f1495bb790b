source $::env(DCAL_SETTINGS)
set views $::env(DCAL_VIEWS)
set mode $::env(DCAL_MODE)
set corner $::env(DCAL_CORNER)
set side $::env(DCAL_SIDE)
set out [open $::env(DCAL_OUT) w]

foreach {name role scale} $view_corners {
  if {$name eq $corner} { set libs [set ${role}_libs] }
}

# a warning or error of the timer ends the run
proc clean {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[regexp -nocase {warning|error} $text]} {
    puts "ERROR: $script does not run cleanly"
    exit 1
  }
}

# the block from its routed netlist and parasitics, under the hand-off constraints
if {$side eq "block"} {
  foreach lib $libs { read_liberty $lib }
  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef
  clean { read_sdc $views/${top}_$mode.sdc }

  # early and late clock arrival at the register that each clock's port delays count from
  set text [read [set file [open $views/${top}_$mode.sdc]]][close $file]
  foreach {match clock pin} [regexp -all -inline {clocks \{(\w+)\}\] -max -add_delay -reference_pin \[get_pins \{([^\}]*)\}} $text] {
    if {[info exists reference($clock)]} continue
    set reference($clock) $pin
    sta::redirect_string_begin
    report_arrival -digits 4 [get_pins $pin]
    set arrival [sta::redirect_string_end]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
      puts "ERROR: no rising arrival of $clock at $pin"
      exit 1
    }
    puts $out "reference $clock $early $late $pin"
  }
}

# the block as one cell of its timing model, under the same constraints; a port delay counts from the clock
# arrival at a register inside the block, which the model does not show, so that arrival is added to it,
# the late one to maximum delays and the early one to minimum delays
if {$side eq "model"} {
  set arrival {}
  foreach line [split [read [set file [open $::env(DCAL_REFERENCE)]]][close $file] \n] {
    if {[lindex $line 0] eq "reference"} { dict set arrival [lindex $line 1] [lrange $line 2 3] }
  }
  read_liberty [lindex $libs 0]
  clean { read_liberty $::env(DCAL_MODEL) }
  read_verilog [file join [file dirname [info script]] dcal_top.v]
  link_design dcal_top

  # commands on the block's own cells and pins are left out: the model has none
  set command ""
  set left_out 0
  foreach line [split [read [set file [open $views/${top}_$mode.sdc]]][close $file] \n] {
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} continue
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
          [string trim $command] -> direction delay clock middle rest]} {
      set shift [lindex [dict get $arrival $clock] [expr {[string match "*-max*" $middle] ? 1 : 0}]]
      set delay [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
      set command "set_${direction}_delay $delay -clock \[get_clocks {$clock}\]$middle$rest"
    }
    if {[regexp {get_pins|get_cells} $command]} {
      incr left_out
    } elseif {![regexp {^current_design} $command]} {
      clean { eval $command }
    }
    set command ""
  }
  puts "constraint commands left out: $left_out"
}

# worst setup and hold slack of each interface
set interfaces {
  drive_in       from {drv_valid drv_chain[*] drv_data[*]}
  observation_in from {obs_valid obs_data[*]}
  probe_out      to   {prb_en prb_data[*]}
  ring_in        from {ring_in_valid ring_in_data[*]}
  ring_out       to   {ring_out_valid ring_out_data[*]}
  resets         from {rst_n ring_rst_n}
  scan_in        from {scan_in[*]}
  scan_out       to   {scan_out[*]}
}
foreach {interface direction ports} $interfaces {
  foreach {check delay} {setup max hold min} {
    set worst none
    foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1] {
      # a path under set_max_delay has no counterpart in the model, which holds no exception
      if {[$path is_path_delay]} continue
      set slack [get_property $path slack]
      if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    puts $out "$check $interface [expr {$worst eq "none" ? $worst : [format %.4f $worst]}]"
  }
}
close $out
