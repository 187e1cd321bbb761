# Hand-off views of a routed database, one part per session

source $::env(SCRIPTS_DIR)/load.tcl
set part $::env(MAA_VIEW)
set folder $::env(MAA_VIEW_DIR)
file mkdir $folder

proc view_fail {message} {
  puts "views: FAIL $message"
  exit 1
}

if {$part in {liberty sdc netlist}} {
  # A timing view is written with one corner loaded. With several, write_timing_model gives every view the slow
  # corner's clock-to-output, which would hide hold misses at the top.
  if {[llength $::env(CORNERS)] != 1} {
    view_fail "$part wants one corner loaded, not $::env(CORNERS)"
  }
  set view_corner $::env(CORNERS)
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
}
log_cmd read_db $::env(MAA_VIEW_DB)

# the corner's parasitics, written by the spef part
proc view_read_spef {folder corner} {
  set spef $folder/maa_$corner.spef
  if {![file exists $spef]} {
    view_fail "no parasitics $spef"
  }
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  log_cmd read_spef $spef
  sta::set_path_divider /
}

switch $part {
  spef {
    # Parasitics as sign-off extracts them: the kit's extraction rules, the cut resistances that the technology LEF
    # states, and capacitance scaled by the rules' spread (1.12 at slow, 0.88 at fast), since the rules are nominal.
    # The database's own cut values are those of the flow's set_layer_rc, so they are replaced for the extraction.
    set tech [ord::get_db_tech]
    set file [open $::env(TECH_LEF)]
    set layer ""
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
      } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
        set layer ""
      } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
      } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts "views: $layer $ohms ohm a cut"
      }
    }
    close $file
    define_process_corner -ext_model_index 0 X
    log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $folder/maa_nominal.spef
    log_cmd write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    file delete $nominal
    if {[string first "*D_NET" $text] < 0 || [string first "*C_UNIT 1 PF" $text] < 0} {
      view_fail "the extraction found no routed net"
    }
    # A flat name holds slashes, which a reader would take for hierarchy, so the divider becomes |.
    if {[regexp {\n\*[0-9]+ \S*[^\\\s]/} [string range $text 0 [string first "*D_NET" $text]]]} {
      regsub {\*DIVIDER /} $text {*DIVIDER |} text
    }
    foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
      set file [open $folder/maa_$corner.spef w]
      puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
      close $file
    }
  }
  liberty {
    # The clock port's driving cell would be counted into every arc of the model, so the mode's set_driving_cell is
    # left out while the constraints are read.
    view_read_spef $folder $view_corner
    set ::clock_tree_built 1
    rename set_driving_cell view_set_driving_cell
    proc set_driving_cell {args} {}
    log_cmd read_sdc $::env(MAA_VIEW_SDC)
    rename set_driving_cell {}
    rename view_set_driving_cell set_driving_cell
    view_read_spef $folder $view_corner
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    log_cmd write_timing_model -scene $view_corner -library_name maa_$view_corner -cell_name $::env(DESIGN_NAME) \
      $folder/maa_$view_corner.lib
  }
  sdc {
    # The mode's constraints as read on this layout, with the port budgets resolved against its registers
    view_read_spef $folder $view_corner
    set ::clock_tree_built 1
    log_cmd read_sdc $::env(MAA_VIEW_SDC)
    view_read_spef $folder $view_corner
    log_cmd write_sdc -no_timestamp $folder/$::env(MAA_VIEW_MODE).sdc
  }
  lef {
    log_cmd write_abstract_lef -bloat_occupied_layers $folder/maa.lef
  }
  netlist {
    log_cmd write_verilog -remove_cells [find_physical_only_masters] $folder/maa.v
  }
  default {
    view_fail "no view part $part"
  }
}
