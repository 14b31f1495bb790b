source [file join [file dirname [info script]] common.tcl]

# the final database holds a built tree, so port delays count from its mean arrival
set ::clock_tree_built 1
set ::dcal_scan_free 0
set views $build
set work $build/work
set view $::env(DCAL_VIEW)
file mkdir $work

proc read_libraries {role} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs { read_lef $lef }
  foreach lib [set ::${role}_libs] { read_liberty $lib }
}

proc corner_role {corner} {
  foreach {name role scale} $::view_corners {
    if {$name eq $corner} { return $role }
  }
  stop "no view corner $corner"
}

proc read_clean {sdc} {
  with_output_to_variable text { read_sdc $sdc }
  puts -nonewline $text
  if {[regexp {WARNING|ERROR} $text]} { stop "$sdc does not read cleanly" }
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

switch $view {
  abstract {
    read_libraries slow
    read_db $::env(DCAL_BASE_DB)

    # fill cells hold no device and no timing arc, so neither netlist lists them
    set physical {}
    foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
      set signals [lmap pin [[[ord::get_db] findMaster $master] getMTerms] {
        expr {[$pin getSigType] in {POWER GROUND} ? [continue] : [$pin getName]}
      }]
      if {$signals eq ""} { lappend physical $master }
    }
    puts "left out of the netlists: $physical"
    write_verilog -remove_cells $physical $views/$top.v
    write_verilog -include_pwr_gnd -remove_cells $physical $views/$top.pg.v

    # every layer in use is closed over the whole block; the pins are cut out of it afterwards
    write_abstract_lef -bloat_occupied_layers $work/$top.whole.lef
  }

  constraints {
    set mode $::env(DCAL_MODE)
    set names {}
    foreach {corner role scale} $view_corners { lappend names $role }
    read_kit $names
    read_db $::env(DCAL_BASE_DB)
    foreach {corner role scale} $view_corners {
      read_spef -corner $role $views/${top}_$corner.spef
    }
    foreach sdc $::env(DCAL_SDC) { read_clean $sdc }

    # the writer names the first corner's library in each driving cell, which a session of another corner lacks
    write_sdc $work/${top}_$mode.sdc
    set text [read [set file [open $work/${top}_$mode.sdc]]][close $file]
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    if {[regexp -line {^(source|set|proc) } $text]} { stop "the written $mode constraints are not resolved" }
    write_text $views/${top}_$mode.sdc $text

    # the timing models leave the driving cells to the top, which times its own drivers into the pins;
    # on a clock port the cell would count into every arc of the model
    regsub -all -line {^set_driving_cell .*\n} $text {} text
    write_text $work/${top}_${mode}_model.sdc $text
  }

  model {
    set mode $::env(DCAL_MODE)
    set corner $::env(DCAL_CORNER)
    read_libraries [corner_role $corner]
    read_db $::env(DCAL_BASE_DB)
    read_spef $views/${top}_$corner.spef
    read_clean $work/${top}_${mode}_model.sdc
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $views/${top}_${mode}_$corner.lib
  }

  check {
    read_libraries [corner_role $::env(DCAL_CORNER)]
    read_db $::env(DCAL_BASE_DB)
    read_clean $views/${top}_$::env(DCAL_MODE).sdc
  }

  default { stop "no view task $view" }
}
