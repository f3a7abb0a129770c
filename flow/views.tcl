switch $::env(VIEWS_STEP) {
  layout {
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]

    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/cfp.lef

    # ABSTRACT AGAINST THE LAYOUT
    read_lef -library $::env(VIEWS_DIR)/cfp.lef
    set abstract [[ord::get_db] findMaster cfp]
    set die [$block getDieArea]
    if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
      error "views: abstract is [$abstract getWidth] by [$abstract getHeight], die [$die dx] by [$die dy]"
    }
    foreach bterm [$block getBTerms] {
      set mterm [$abstract findMTerm [$bterm getName]]
      if {$mterm eq "NULL"} {
        error "views: port [$bterm getName] is missing from the abstract"
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
      if {![llength $layers]} {
        error "views: port [$bterm getName] has no shape in the abstract"
      }
    }
    if {[llength [$abstract getMTerms]] != [llength [$block getBTerms]]} {
      error "views: abstract has [llength [$abstract getMTerms]] pins, layout [llength [$block getBTerms]] ports"
    }
    set dbu [$block getDbUnitsPerMicron]
    puts "views: abstract [expr {[$die dx] / double($dbu)}] by [expr {[$die dy] / double($dbu)}] um,\
      [llength [$block getBTerms]] ports with shapes"

    # NETLIST
    # Fillers, decaps and taps have no signal pin and no timing, so they stay
    # out of the netlist, as in the flow's own final netlist.
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal_pins [lmap mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} continue
          set mterm
        }]
        if {![llength $signal_pins]} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $::env(VIEWS_DIR)/cfp.v

    # PARASITICS
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEWS_DIR)/cfp.spef
  }

  timing {
    read_db $::env(VIEWS_DB)

    # LIBRARIES OF ONE CORNER
    # Only this corner's libraries are loaded. With a second corner in the
    # session the model takes the slow clock-to-output at every corner.
    foreach lib_file $::env(VIEWS_LIBS) {
      read_liberty $lib_file
    }

    # CONSTRAINTS
    # The port budgets in the SDC follow the built tree.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEWS_DIR)/cfp.spef

    # MODEL
    # The model carries the tree's own latency, so no source latency may be added.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name cfp_$::env(VIEWS_CORNER) -cell_name cfp \
      $::env(VIEWS_DIR)/cfp_$::env(VIEWS_CORNER).lib
  }

  liberty_check {
    # PORTS OF THE ABSTRACT
    set lef_file [open $::env(VIEWS_DIR)/cfp.lef]
    set lef_text [read $lef_file]
    close $lef_file
    set ports {}
    foreach {match name use} [regexp -all -inline {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (\S+) ;} $lef_text] {
      if {$use ni {POWER GROUND}} {
        lappend ports $name
      }
    }

    # BOTH CORNERS
    define_corners ss ff
    foreach corner {ss ff} {
      read_liberty -corner $corner $::env(VIEWS_DIR)/cfp_$corner.lib
      set names [lmap pin [get_lib_pins cfp_$corner/cfp/*] { get_name $pin }]
      set bits [lmap name $names {
        if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
        set name
      }]
      set missing [lmap port $ports { if {$port in $bits} continue; set port }]
      set extra [lmap bit $bits { if {$bit in $ports} continue; set bit }]
      if {[llength $missing] || [llength $extra]} {
        error "views: cfp_$corner lacks [llength $missing] of the abstract's ports\
          ([lrange $missing 0 4]) and has [llength $extra] more ([lrange $extra 0 4])"
      }
      if {![get_property [get_lib_pins cfp_$corner/cfp/clk_core] is_clock]} {
        error "views: clk_core is no clock pin in cfp_$corner"
      }
      puts "views: cfp_$corner has [llength $bits] ports and the clock pin clk_core"
    }

    # ARCS AT ZERO SLEW AND NO LOAD
    set wrapper [open $::env(VIEWS_DIR)/liberty_check.v w]
    puts $wrapper "module cfp_liberty_check ();\n  cfp u_block ();\nendmodule"
    close $wrapper
    read_verilog $::env(VIEWS_DIR)/liberty_check.v
    link_design cfp_liberty_check
    foreach corner {ss ff} {
      foreach {kind port} [list Delay $::env(VIEWS_OUTPUT) Check $::env(VIEWS_INPUT)] {
        with_output_to_variable text [list report_dcalc -scene $corner -max -from u_block/clk_core -to u_block/$port]
        set values [lmap {match value} [regexp -all -inline "$kind = (\\S+)" $text] { set value }]
        if {![llength $values]} {
          error "views: cfp_$corner has no arc from clk_core to $port"
        }
        dict set figure $corner $port [tcl::mathfunc::max {*}$values]
      }
      puts [format "views: cfp_%s clk_core to %s %.1f ps, setup of %s %.1f ps" $corner \
        $::env(VIEWS_OUTPUT) [dict get $figure $corner $::env(VIEWS_OUTPUT)] \
        $::env(VIEWS_INPUT) [dict get $figure $corner $::env(VIEWS_INPUT)]]
    }
    if {[dict get $figure ff $::env(VIEWS_OUTPUT)] >= [dict get $figure ss $::env(VIEWS_OUTPUT)]} {
      error "views: the fast clock-to-output is no smaller than the slow one"
    }
  }
}
