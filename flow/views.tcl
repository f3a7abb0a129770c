switch $::env(VIEWS_STEP) {
  layout {
    read_db $::env(VIEWS_DB)
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]

    # ABSTRACT
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/cfp.lef

    # M7 OPENINGS
    # The bloated abstract blocks all of M7. It is opened again over every
    # track that the layout reserved for the chip's bus, by a gap that holds a
    # wire of minimum width and the minimum spacing on either side of it.
    set m7 [[ord::get_db_tech] findLayer M7]
    set reserved {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    if {![llength $reserved]} {
      error "views: the layout reserves no M7 track"
    }
    set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set strips {}
    set x [$die xMin]
    foreach centre [lsort -integer $reserved] {
      if {$centre - $reach > $x} {
        lappend strips [list $x [expr {$centre - $reach}]]
      }
      set x [expr {$centre + $reach}]
    }
    if {$x < [$die xMax]} {
      lappend strips [list $x [$die xMax]]
    }
    set um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
    set rects [lmap strip $strips {
      format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([lindex $strip 0]) / $dbu}] [lindex $um 1] \
        [expr {double([lindex $strip 1]) / $dbu}] [lindex $um 3]
    }]
    set lef_file [open $::env(VIEWS_DIR)/cfp.lef]
    set lef_text [read $lef_file]
    close $lef_file
    set whole {\n(\s*LAYER M7 ;\n)\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n}
    set found [regexp -all -inline $whole $lef_text]
    if {[llength $found] != 6 || [lmap value [lrange $found 2 5] { expr {double($value)} }] ne $um} {
      error "views: the abstract has no single M7 obstruction over the die"
    }
    set lef_text [regsub $whole $lef_text "\n\\1[join $rects \n]\n"]
    set lef_file [open $::env(VIEWS_DIR)/cfp.lef w]
    puts -nonewline $lef_file $lef_text
    close $lef_file
    puts "views: M7 open over [llength $reserved] reserved tracks, [format %.3f [expr {2.0 * $reach / $dbu}]] um wide"

    # ABSTRACT AGAINST THE LAYOUT
    read_lef -library $::env(VIEWS_DIR)/cfp.lef
    set abstract [[ord::get_db] findMaster cfp]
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
  }

  parasitics {
    # PARASITICS
    # OpenROAD's extraction of the routed DEF, with the platform's extraction
    # rules and via resistances. On the release layout it gave sign-off's own
    # parasitics net for net, where the layout database's extraction gave 9.5%
    # more wire capacitance (run record Views from sign-off's extraction).
    # The libraries only set the units of the platform's RC script.
    foreach lib_file $::env(VIEWS_LIBS) {
      read_liberty $lib_file
    }
    foreach lef_file $::env(VIEWS_LEFS) {
      read_lef $lef_file
    }
    read_def $::env(VIEWS_DEF)
    source $::env(VIEWS_SET_RC)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(VIEWS_DIR)/cfp.spef
    set nets [llength [[ord::get_db_block] getNets]]
    puts "views: parasitics of $nets nets extracted from [file tail $::env(VIEWS_DEF)]"
  }

  timing {
    read_db $::env(VIEWS_DB)

    # LIBRARIES OF ONE CORNER
    # Only this corner's libraries are loaded. With a second corner in the
    # session the model takes the slow clock-to-output at every corner.
    foreach lib_file $::env(VIEWS_LIBS) {
      read_liberty $lib_file
    }

    read_sdc $::env(VIEWS_SDC)
    read_spef $::env(VIEWS_DIR)/cfp.spef

    # MODEL
    # The model carries the tree's own latency, so no source latency may be added.
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name cfp_$::env(VIEWS_CORNER) -cell_name cfp \
      $::env(VIEWS_DIR)/cfp_$::env(VIEWS_CORNER).lib
  }

  sdc_check {
    foreach lib_file $::env(VIEWS_LIBS) {
      read_liberty $lib_file
    }
    read_verilog $::env(VIEWS_DIR)/cfp.v
    link_design cfp

    # CONSTRAINTS AGAINST THE NETLIST
    # Any message of the timer while the file is read fails the check, names
    # that match nothing first of all.
    set sdc_file $::env(VIEWS_CHECK_SDC)
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc_file} message]
    set messages [lsearch -all -inline -regexp [split [sta::redirect_string_end] \n] {^(Warning|Error)}]
    if {$failed} {
      lappend messages $message
    }
    foreach line $messages {
      puts $line
    }
    if {[llength $messages]} {
      error "views: [file tail $sdc_file] gives [llength $messages] messages in the timer"
    }
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {$clocks ne {clk_core ring_clk}} {
      error "views: [file tail $sdc_file] defines the clocks {$clocks}"
    }
    puts "views: [file tail $sdc_file] reads without a message, clocks $clocks"
    check_setup -verbose
  }

  signoff_reference {
    read_db $::env(VIEWS_DB)
    foreach lib_file $::env(VIEWS_LIBS) {
      read_liberty $lib_file
    }
    read_sdc $::env(VIEWS_SDC)
    read_spef $::env(VIEWS_DIR)/cfp.spef

    # SIGN-OFF'S REFERENCE REGISTERS
    # Sign-off counts its port budgets from these clock pins, and its file
    # gives only their midpoint arrivals. Their early and late arrivals are
    # measured here on the same layout.
    set tsv [open $::env(VIEWS_SIGNOFF_TSV)]
    set references {}
    while {[gets $tsv line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "sdc" && [set at [lsearch -exact $fields -reference_pin]] >= 0} {
        dict set references [string range [lindex $fields $at+1] 5 end] 1
      }
    }
    close $tsv
    if {![dict size $references]} {
      error "views: $::env(VIEWS_SIGNOFF_TSV) names no reference pin"
    }
    set out [open $::env(VIEWS_REFERENCE) w]
    foreach name [dict keys $references] {
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      set arrivals {}
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || ![string match "*(clock prop)*" [$path tag]]} {
          error "views: $name sees no propagated clock"
        }
        lappend arrivals [format %.3f [sta::time_sta_ui [$path arrival]]]
      }
      puts $out "reference\t$name\t[join $arrivals \t]"
    }
    close $out
    puts "views: arrivals at [dict size $references] reference registers of sign-off"
  }

  liberty_check {
    # PORTS OF THE ABSTRACT
    set lef_file [open $::env(VIEWS_DIR)/cfp.lef]
    set lef_text [read $lef_file]
    close $lef_file
    set ports {}
    foreach {match name direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\S+) ;\s+USE (\S+) ;} $lef_text] {
      if {$use ni {POWER GROUND}} {
        dict set ports $name $direction
      }
    }

    # MODEL OF ONE CORNER
    # The cell libraries come along for the driving cell of the constraints.
    set corner $::env(VIEWS_CORNER)
    foreach lib_file $::env(VIEWS_LIBS) {
      read_liberty $lib_file
    }
    read_liberty $::env(VIEWS_DIR)/cfp_$corner.lib
    set names [lmap pin [get_lib_pins cfp_$corner/cfp/*] { get_name $pin }]
    set bits [lmap name $names {
      if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
      set name
    }]
    set missing [lmap port [dict keys $ports] { if {$port in $bits} continue; set port }]
    set extra [lmap bit $bits { if {[dict exists $ports $bit]} continue; set bit }]
    if {[llength $missing] || [llength $extra]} {
      error "views: cfp_$corner lacks [llength $missing] of the abstract's ports\
        ([lrange $missing 0 4]) and has [llength $extra] more ([lrange $extra 0 4])"
    }
    foreach clock {clk_core ring_clk} {
      if {![get_property [get_lib_pins cfp_$corner/cfp/$clock] is_clock]} {
        error "views: $clock is no clock pin in cfp_$corner"
      }
    }
    puts "views: cfp_$corner has [llength $bits] ports and the clock pins clk_core and ring_clk"

    # THE MODEL AT THE TOP
    # A top with the same port names holds one copy. The hand-off constraints
    # give it the clocks, drivers, loads and derates that sign-off used.
    set buses {}
    foreach {name direction} $ports {
      if {[regexp {^(\w+)\[(\d+)\]$} $name match bus bit]} {
        set high [expr {[dict exists $buses $bus] ? max($bit, [lindex [dict get $buses $bus] 1]) : $bit}]
        dict set buses $bus [list $direction $high]
      } else {
        dict set buses $name [list $direction -1]
      }
    }
    set wrapper [open $::env(VIEWS_DIR)/liberty_check_$corner.v w]
    puts $wrapper "module cfp_top ([join [dict keys $buses] {, }]);"
    dict for {name shape} $buses {
      lassign $shape direction high
      puts $wrapper "  [string tolower $direction] [expr {$high < 0 ? {} : "\[$high:0\] "}]$name;"
    }
    puts $wrapper "  cfp u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $::env(VIEWS_DIR)/liberty_check_$corner.v
    link_design cfp_top
    read_sdc $::env(VIEWS_HANDOFF_SDC)

    # FIGURES
    # Clock-to-output is the arrival at the port. Setup and hold come from
    # the slack of a port with no input delay and no uncertainty.
    set_clock_uncertainty 0 [all_clocks]
    set figures [open $::env(VIEWS_DIR)/liberty_figures_$corner.tsv w]
    foreach {name direction} $ports {
      if {![regexp {^(iq_|hb_|out_|ring_(in|load|out)$)} $name]} continue
      set clock [expr {[string match ring_* $name] ? "ring_clk" : "clk_core"}]
      set port [get_ports $name]
      if {$direction eq "OUTPUT"} {
        foreach side {max min} {
          set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
          puts $figures [format "%s\toutput\t%s\t%.3f" $name $side [sta::time_sta_ui [$path data_arrival_time]]]
        }
      } else {
        set_input_delay -clock $clock 0 $port
        set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
        set path [lindex [find_timing_paths -from $port -path_delay max] 0]
        puts $figures [format "%s\tsetup\tmax\t%.3f" $name [expr {$period - [sta::time_sta_ui [$path slack]]}]]
        set path [lindex [find_timing_paths -from $port -path_delay min] 0]
        puts $figures [format "%s\thold\tmin\t%.3f" $name [expr {-[sta::time_sta_ui [$path slack]]}]]
      }
    }
    close $figures
    puts "views: cfp_$corner figures written"
  }
}
