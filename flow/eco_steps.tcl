# Legalizes the named cells and leaves every other cell where it stands.
proc legalize_only {names} {
  set moving [dict create]
  foreach name $names {
    dict set moving $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A repair buffer can stand over a slice, where no row is, so it may move further than the default allows.
  detailed_placement -max_displacement {2000 200}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Each Vt row takes fillers of its own implant.
proc fill_rows {} {
  set fillers {}
  foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

# Extracts the layout into a SPEF and reads it into every corner, since the extraction corner is not a timing corner.
proc extract_to {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $spef
  }
}

# The SDC counts the port budgets from the register clock pin nearest the mean clock arrival, and picks that pin
# when it is read. Each stage reads it before any parasitics, and on T18's ECO database the pin that it picked
# arrived 23 ps before the one that sign-off picked, so an input path that the flow read at +15.5 ps missed by
# 7.7 ps in sign-off. The port delays are therefore set again once the parasitics are in.
proc read_port_budgets {} {
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
