source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] stage_timing.tcl]
source [file join [file dirname [info script]] clock_tools.tcl]
source [file join [file dirname [info script]] macro_diodes.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extraction runs in a child session on the database file. OpenRCX re-encodes
# the wires that it reads, and the router then reads a pin stub and the jog
# next to it as one diagonal wire (DRT-1010), so it never runs here ahead of
# detailed_route. The kit's rules hold a single process corner, and sign-off
# reads the slow corner with maximum and the fast one with minimum RC, so each
# corner reads a copy whose capacitance unit is scaled by ROUTE_ECO_RC_SCALE.
proc read_routed_parasitics {database spef} {
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit << "
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  " >@ stdout 2>@ stderr
  foreach {corner scale} $::env(ROUTE_ECO_RC_SCALE) {
    read_scaled_spef $spef $corner $scale
  }
}

proc read_scaled_spef {spef corner scale {tag ""}} {
  set source [open $spef]
  set text [read $source]
  close $source
  set unit [string first "\n*C_UNIT 1 PF\n" [string range $text 0 4000]]
  if {$unit < 0} {
    utl::error FLW 988 "$spef has no *C_UNIT 1 PF line in its header."
  }
  set scaled [file rootname $spef]_$corner$tag.spef
  set copy [open $scaled w]
  puts -nonewline $copy [string replace $text $unit [expr {$unit + 13}] "\n*C_UNIT $scale PF\n"]
  close $copy
  read_spef -corner $corner $scaled
}

proc placement_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc design_rule_figures {stage} {
  set figures {}
  foreach corner {slow fast} {
    foreach check {max_slew max_capacitance} {
      sta::redirect_string_begin
      report_check_types -$check -violators -corner $corner
      lappend figures "$check $corner [regexp -all {VIOLATED} [sta::redirect_string_end]]"
    }
  }
  utl::info FLW 971 "$stage design rules: [join $figures {, }]"
}

# CLOCK FANOUT
# The tree builder gave the root buffer of each readout entry's gated clock
# 16 leaf buffers, twice the kit's fanout limit of 8 (sign-off's electrical
# check on the third layout). Such a driver gets copies on its own input net,
# each taking its share of the loads in order of x, so that every load keeps
# the same number of tree levels.
proc split_clock_fanout {block limit prefix} {
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= $limit || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      utl::error FLW 984 "[$net getName] has [llength $loads] loads and is driven by [$inst getName], not a tree buffer."
    }
    # Macro clock pins sort first and stay on the driver placed for them
    set loads [lsort -command {apply {{a b} {
      set macro_a [[[[lindex $a 2] getInst] getMaster] isBlock]
      set macro_b [[[[lindex $b 2] getInst] getMaster] isBlock]
      expr {$macro_a != $macro_b ? $macro_b - $macro_a : [lindex $a 0] - [lindex $b 0]}
    }}} $loads]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first $size} {$first < [llength $loads]} {incr first $size} {
      set chunk [lrange $loads $first [expr {$first + $size - 1}]]
      incr added
      set branch [copy_tree_buffer $block $inst ${prefix}_$added ${prefix}_net_$added]
      set copy [$block findInst ${prefix}_$added]
      set sum_x 0
      set sum_y 0
      foreach load $chunk {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    }
  }
  global_connect
  return $added
}

# SRAM READ CLOCKS
# The post-tree hook hangs each SRAM clock pin on a leaf of its read data's
# capture flops, but that leaf can lie on a later branch than the earliest
# capture flop, and the SRAM's read path is the longest in the block. Each
# clock pin that drives read data moves to the clock net whose arrival lies
# closest above a target: the earliest capture arrival, or less early where
# the same port's inputs would keep under keep_room ns of setup slack. The
# nets on offer are the capture flops' leaves, each only with room for the
# pin and its antenna diode, which moves along, and with its driver within
# reach um of the pin. In Release 1.1
# the move also took the SRAM's own path up the tree, copied full nets and
# took any distance, and bank 0's and bank 1's A_CLK ended on leaves 438 and
# 456 um away, at 234 and 277 ps of slew at slow. The SRAM's own leaf buffer
# goes when it has nothing left to drive.
#
# A register clock pin whose slew at slow is over the typical corner's limit
# gets its own copy of the buffer that drives it, placed beside it.
proc buffer_slow_clock_sinks {block limit prefix} {
  set added 0
  foreach clock [all_clocks] {
    foreach pin [clock_sink_pins $clock] {
      set slew [get_property $pin slew_max]
      set iterm [sta::sta_to_db_pin $pin]
      if {$slew eq "" || $slew <= $limit || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      incr added
      set branch [copy_tree_buffer $block [$driver getInst] ${prefix}_$added ${prefix}_net_$added]
      $iterm disconnect
      $iterm connect $branch
      [$block findInst ${prefix}_$added] setLocation {*}[[$iterm getInst] getLocation]
      utl::info FLW 989 "[[$iterm getInst] getName] clock pin at [format %.3f $slew] ns gets its own copy of [[$driver getInst] getName]."
    }
  }
  global_connect
  return $added
}

# Capture flops within depth gates
proc capture_flops {pins depth} {
  set nets {}
  foreach pin $pins {
    lappend nets [[sta::sta_to_db_pin $pin] getNet]
  }
  set seen [dict create]
  set flops {}
  for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          lappend flops $inst
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

proc align_sram_read_clocks {block limit keep_room min_gain reach} {
  set moved 0
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set inst [[sta::sta_to_db_pin [lindex [get_pins -of_objects $macro] 0]] getInst]
    foreach side {A B} {
      set clock_iterm [$inst findITerm ${side}_CLK]
      if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
        continue
      }
      set douts {}
      set inputs {}
      set clock_pin ""
      foreach pin [get_pins -of_objects $macro] {
        set pin_name [get_property $pin lib_pin_name]
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL" || ![string match ${side}_* $pin_name]} {
          continue
        }
        if {$pin_name eq "${side}_CLK"} {
          set clock_pin $pin
        } elseif {[$iterm isOutputSignal]} {
          lappend douts $pin
        } elseif {[$iterm isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {![llength $douts] || $clock_pin eq ""} {
        continue
      }
      set now [get_property $clock_pin arrival_max_rise]
      set room INF
      foreach pin $inputs {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($room eq "INF" || $slack < $room)} {
          set room $slack
        }
      }
      # Capture leaves: net of each capture flop's clock pin and its arrival
      set leaves [dict create]
      set earliest INF
      foreach capture [capture_flops $douts 8] {
        set capture_clock [$capture findITerm CLK]
        if {$capture_clock eq "NULL" || [$capture_clock getNet] eq "NULL"} {
          continue
        }
        set leaf [$capture_clock getNet]
        if {[$leaf getSigType] ne "CLOCK"} {
          continue
        }
        set arrival [get_property [get_pins "[$capture getName]/CLK"] arrival_max_rise]
        if {![dict exists $leaves [$leaf getName]] || $arrival < [dict get $leaves [$leaf getName]]} {
          dict set leaves [$leaf getName] $arrival
        }
        if {$earliest eq "INF" || $arrival < $earliest} {
          set earliest $arrival
        }
      }
      if {$earliest eq "INF"} {
        continue
      }
      # Only a net with room whose driver lies within reach of the pin
      lassign [$clock_iterm getAvgXY] found pin_x pin_y
      set dbu [$block getDbUnitsPerMicron]
      foreach name [dict keys $leaves] {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$driver ne "NULL"} {
          lassign [[$driver getInst] getLocation] driver_x driver_y
        }
        if {$driver eq "NULL" || $loads >= $limit - 1 || \
          abs($driver_x - $pin_x) + abs($driver_y - $pin_y) > $reach * $dbu} {
          dict unset leaves $name
        }
      }
      set target $earliest
      if {$room ne "INF" && $now - ($room - $keep_room) > $target} {
        set target [expr {$now - ($room - $keep_room)}]
      }
      set best ""
      dict for {name arrival} $leaves {
        if {$arrival >= $target - 0.05 && ($best eq "" || $arrival < [dict get $leaves $best])} {
          set best $name
        }
      }
      if {$best eq "" || $now - [dict get $leaves $best] < $min_gain} {
        utl::info FLW 986 "[$inst getName]/${side}_CLK stays at [format %.3f $now] ns (earliest capture [format %.3f $earliest], input room [expr {$room eq "INF" ? "INF" : [format %.3f $room]}])."
        continue
      }
      set leaf [$block findNet $best]
      set old [$clock_iterm getNet]
      $clock_iterm disconnect
      $clock_iterm connect $leaf
      move_pin_diodes $clock_iterm $old $leaf
      incr moved
      set left 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr left
        }
      }
      set old_driver [$old getFirstOutput]
      if {!$left && $old_driver ne "NULL" && [string match sg13g2_buf_* [[[$old_driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$old_driver getInst]
        odb::dbNet_destroy $old
      }
      utl::info FLW 985 "[$inst getName]/${side}_CLK from [format %.3f $now] to the leaf of [format %.3f [dict get $leaves $best]] ns (earliest capture [format %.3f $earliest], input room [expr {$room eq "INF" ? "INF" : [format %.3f $room]}])."
    }
  }
  global_connect
  return $moved
}

read_routed_parasitics $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_3_fillcell.spef

# The ports' reference pin in the written SDC was picked at the tree stage
# on placement parasitics. The SDC is read again on the routed tree, as
# sign-off reads it.
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
stage_timing route_eco_before
design_rule_figures route_eco_before

# REPAIR
# Only the plain fill goes. The kit's LEF marks decap as a spacer too, so
# remove_fillers would take the 5% of decap out of the rows.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}
set placed_before [placement_state $block]
set nets_before [net_state $block]
global_route -start_incremental

source [file join [file dirname [info script]] hold_tools.tcl]

# MODE
# ROUTE_ECO_MODE = repair runs the repair round below; touchup mends only the
# slew, capacitance and hold misses that the repair rounds left, by name
# (route_touchup.tcl), and leaves the rest of the layout as it is.
if {$::env(ROUTE_ECO_MODE) eq "touchup"} {
  source [file join [file dirname [info script]] route_touchup.tcl]

  # The misses are listed on ROUTE_TOUCHUP_MARGIN more wire capacitance
  # than sign-off reads, so that no pin is left near its limit: the late
  # change's metal-only ECO routes new wires beside frozen nets and its
  # router moves some of them, which adds capacitance that no cell can then
  # answer.
  set spef $::env(RESULTS_DIR)/5_3_fillcell.spef
  set slow_scale [dict get $::env(ROUTE_ECO_RC_SCALE) slow]
  read_scaled_spef $spef slow [expr {$slow_scale * (1 + $::env(ROUTE_TOUCHUP_MARGIN))}] _margin
  set misses [design_rule_violators slow]
  read_scaled_spef $spef slow $slow_scale
  lassign [repair_left_design_rules $block $misses route_touchup_buffer $::env(ROUTE_TOUCHUP_BUFFER_CELL) \
    $::env(MACRO_HALO) $::env(ROUTE_TOUCHUP_SHORT_NET)] resized buffered

  # SETUP BY SIZING
  # A repair round times the cells that it adds or resizes on estimated
  # wires, and its detailed route can leave an endpoint under zero. Here
  # every net keeps its routed wire, so a larger drive strength is timed on
  # the extracted load, and no cell is added. On the Release 1.1 release
  # attempt both repair rounds ended with u_seq/dout_q[208] at -0.038 ns,
  # behind a buf_1 (wire32328) that the second round's repair_design had put
  # on bank 3's A_DOUT[16].
  set test_ports [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin $::env(ROUTE_TOUCHUP_SETUP_MARGIN) -sequence sizeup -repair_tns 100 \
    -skip_last_gasp -skip_buffer_removal -verbose
  unset_case_analysis $test_ports

  # A buffer that splits a long net speeds up the short paths through it,
  # and this session still times the split net on its old parasitics. On
  # the fourth layout four SRAM data inputs behind lane 0's acc_pd[1] and
  # acc_p[28] went from over 0.05 to -0.107 ns at fast, unseen here, so a
  # second touch-up round pads them on extracted parasitics.
  #
  # Input ports are timed from a register clock pin near the mean arrival,
  # which sign-off picks on its own parasitics. On the Release 1.1 layout it
  # read scan_in[4] to lane 1's vd_q[466] at +0.005 ns at fast, where the
  # last touch-up round, timed from the pin that the tree stage had picked,
  # had left no endpoint under +0.056 ns. Endpoints behind data inputs get
  # a wider margin.
  set port_pins [get_ports {scan_in* s_frame_* s_map_* s_axil_* m_wave_tready} -filter "direction == input"]
  set behind_ports [dict create]
  foreach pin [get_fanout -from $port_pins -endpoints_only -flat] {
    dict set behind_ports [get_full_name $pin] 1
  }
  set port_endpoints [lmap pin [hold_endpoints] \
    {expr {[dict exists $behind_ports [get_full_name $pin]] ? $pin : [continue]}}]
  set touchup_hold [pad_hold route_touchup_port $port_endpoints $::env(ROUTE_TOUCHUP_PORT_HOLD_MARGIN) \
    $::env(ROUTE_TOUCHUP_SETUP_ROOM) $::env(ROUTE_TOUCHUP_HOLD_CELL) 2 ""]
  incr touchup_hold [pad_hold route_touchup_hold [hold_endpoints] $::env(ROUTE_TOUCHUP_HOLD_MARGIN) \
    $::env(ROUTE_TOUCHUP_SETUP_ROOM) $::env(ROUTE_TOUCHUP_HOLD_CELL) 2 ""]
  utl::info FLW 972 "Touch-up: $touchup_hold hold cells, $resized drivers resized, $buffered nets buffered."
  set sram_buffers 0
  set endpoint_buffers $touchup_hold
} elseif {$::env(ROUTE_ECO_MODE) eq "repair"} {
  # The fanout split comes last, because a slow sink's own buffer joins
  # its leaf's parent net.
  set sram_clocks [align_sram_read_clocks $block $::env(CTS_LEAF_FANOUT) $::env(ROUTE_ECO_SRAM_CLOCK_ROOM) \
    $::env(ROUTE_ECO_SRAM_CLOCK_GAIN) $::env(ROUTE_ECO_SRAM_CLOCK_REACH)]
  utl::info FLW 987 "$sram_clocks SRAM read clock pins moved to earlier leaves."
  set slow_sinks [buffer_slow_clock_sinks $block $::env(ROUTE_ECO_CLOCK_SINK_SLEW) route_eco_sink_clock]
  utl::info FLW 990 "$slow_sinks register clock pins with their own copy of their leaf buffer."
  set clock_copies [split_clock_fanout $block $::env(CTS_LEAF_FANOUT) route_eco_clock]
  utl::info FLW 983 "$clock_copies tree buffer copies for clock nets over the fanout limit."

  repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN) -cap_margin $::env(ROUTE_ECO_CAP_MARGIN) -verbose

  set test_ports [get_ports {scan_en test_mode}]
  set_case_analysis 0 $test_ports
  repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp \
    -skip_buffer_removal -verbose
  unset_case_analysis $test_ports

  # HOLD
  # Routing again moves SRAM address hold by up to 0.5 ns, so SRAM inputs get a
  # wider margin. Every short endpoint then gets delay on its own branch where
  # setup has room, and repair_timing -hold takes the rest.
  set sram_pins {}
  foreach pin [hold_endpoints] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend sram_pins $pin
    }
  }
  set sram_buffers [pad_hold route_eco_sram $sram_pins $::env(ROUTE_ECO_SRAM_HOLD_MARGIN) \
    $::env(ROUTE_ECO_SETUP_RESERVE) $::env(ROUTE_ECO_SRAM_HOLD_CELL) $::env(ROUTE_ECO_SRAM_HOLD_ROUNDS) ""]
  set endpoint_buffers [pad_hold route_eco_hold [hold_endpoints] $::env(ROUTE_ECO_HOLD_MARGIN) \
    $::env(ROUTE_ECO_SETUP_RESERVE) $::env(HOLD_CELL) 2 ""]

  repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -setup_margin 0.0 -verbose
} else {
  utl::error FLW 969 "ROUTE_ECO_MODE is $::env(ROUTE_ECO_MODE), not repair or touchup."
}

# MACRO DIODES
# A pin that repair put behind a new cell gets a diode on its new net
# (macro_diodes.tcl). Each round names its diodes after its own folder.
ensure_macro_diodes $block macro_diode_[file tail $::env(RESULTS_DIR)]

# LEGALIZE
# Cells that repair left alone are locked, so that only new and resized cells
# move. Fixed and firm cells keep their own status. Decap stays free: it has
# no signal pins, so moving it rewires nothing, and on the third layout the
# locked decap in front of bank 2's pin edge left the SRAM hold cells no site
# (DPL-0036).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name]
      && [dict get $placed_before $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
set touched [dict create]
dict for {name pins} [net_state $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}

# Rule nets are routed whole (clock_tools.tcl, RULE NETS). The first repair
# round of the first Release 1.1 build wrote 18 distribution nets open, and
# the second round stopped on them (DRT-0206).
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

set unwired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
utl::info FLW 980 "$moved cells added, resized or moved, $sram_buffers SRAM and $endpoint_buffers endpoint hold cells, $unwired nets to route again."

# ROUTE
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
set drc_report $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -droute_end_iter $::env(ROUTE_ECO_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

for {set round 0} {$round < $::env(ROUTE_ECO_ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas
  unwire_rule_nets $block
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/route_eco_antennas.log

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECKS
# Unrouted nets and broken rule nets stop the stage. Router violations left
# after the last iteration are counted and reported, and the database goes
# on to the finish steps, where sign-off's routing and DRC checks judge them.
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
set broken [broken_rule_nets $block]
if {![design_is_routed] || [llength $broken]} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco-failed.odb
  utl::error FLW 981 "Route ECO left unrouted nets or broken rule nets: $broken"
}
if {$violations} {
  utl::warn FLW 982 "Route ECO left $violations router violations, listed in $drc_report."
}
set missing [macro_diodes_missing $block]
if {[llength $missing]} {
  utl::warn FLW 944 "[llength $missing] macro pins without a diode within $::env(ANTENNA_DIODE_REACH) um: [lrange $missing 0 19]"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

read_routed_parasitics $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route.spef
stage_timing route_eco
design_rule_figures route_eco
