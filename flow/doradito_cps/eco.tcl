# Doradito-CPS timing ECO on the routed and repaired database
# The repair stage repairs on the routed database before its changed nets are routed, and that routing moves
# some wires and clocks again: run s8's final database missed setup by 92.4 ps on the dependency engine's grant
# fan-out, where the repair's own view read -16.4 ps, and hold at two scan inputs (-12.9 ps at FF on bank 5's
# write_data[4] SI, behind 45 ps of clock skew). This stage times the repaired database on its own extracted
# parasitics, moves or delays the port registers that sit far from the clock's mean arrival, swaps the thresholds
# of the cells on the failing setup paths, which leaves every wire in place, sizes up what still fails, buffers the
# hold misses, and drops the wires of the nets that these edits changed. eco_route.tcl routes them.
source flow/doradito_cps/setup.tcl
source flow/lib/stage.tcl
source flow/doradito_cps/corners.tcl
source flow/doradito_cps/edits.tcl

# Threshold voltage swaps for setup
# A swap keeps the footprint and the pins, so the routed wires stay as they are. The swaps take the combinational
# cells on each failing path from RVT to LVT first, which the specification leaves unrestricted, and then from LVT
# to SLVT while the SLVT share stays under its cap. Registers keep their threshold, since a faster register speeds
# its scan path too. A cell whose outputs have less hold slack than the guard keeps its threshold.

# Combinational cells that drive the data part of a path, from the endpoint back to the launching register
proc path_data_cells {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_register_clock]} break
    set inst [$pin instance]
    if {$inst eq [sta::top_instance]} continue
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isSequential] || [[$db_inst getMaster] isBlock]} continue
    lappend names [$db_inst getName]
  }
  return $names
}

# Share of the standard cells with signal pins that are SLVT
proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr cells
    if {$vt eq "SL"} { incr slvt }
  }
  return [expr {double($slvt) / $cells}]
}

# Swap the named cells from one threshold to another, leaving those whose outputs lack hold slack
proc swap_vt {names from to hold_guard} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    if {![regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] "_ASAP7_75t_$to" new_name]} continue
    set master [[ord::get_db] findMaster $new_name]
    if {$master eq "NULL"} continue
    set hold_slack ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && ($hold_slack eq "" || $slack < $hold_slack)} { set hold_slack $slack }
    }
    if {$hold_slack ne "" && $hold_slack < $hold_guard} continue
    $inst swapMaster $master
    incr count
  }
  return $count
}

# Worst setup slack and failing endpoint count, from the paths themselves
# sta::worst_slack read -919 ps after the first swaps of a trial on run s8e's final database while the worst path
# read -37 ps, so the stage counts the paths.
proc setup_state {margin} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin \
    -sort_by_slack]
  set worst [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e12 : ""}]
  return [list $worst $ends]
}

# Swap the cells of the paths that fail by less than the margin, tier by tier, while a tier still finds cells
proc setup_vt_swaps {margin hold_guard slvt_cap} {
  set total 0
  foreach {from to} {R L L SL} {
    for {set pass 0} {$pass < 3} {incr pass} {
      lassign [setup_state $margin] worst ends
      if {![llength $ends]} { return $total }
      if {$to eq "SL" && [slvt_share] >= $slvt_cap} break
      set names {}
      foreach end $ends { lappend names {*}[path_data_cells $end] }
      set count [swap_vt [lsort -unique $names] $from $to $hold_guard]
      incr total $count
      puts [format "Vt swaps: %d endpoints under %.0f ps, worst %.1f ps, %d cells from %s to %s, SLVT share %.1f%%" \
        [llength $ends] $margin $worst $count $from $to [expr {100 * [slvt_share]}]]
      if {$count == 0} break
    }
  }
  return $total
}

# Port registers off the mean clock arrival
# Sign-off holds every register on a port path within 50 ps of its clock's mean arrival at each corner. The clock
# stage puts them in windows on the placement estimates, and the extracted tree of run s6 clocked 13 of the 1,478
# (the return FIFO's capture registers) up to 58.8 ps early at SS. A port register further from the mean than the
# limit moves to the leaf net of the nearest register under the same clock gate that sits within the target of
# the mean. An early one with no such net gets a delay buffer ahead of its clock pin instead, shared with the other
# early ones of its leaf net, as in the clock stage. The changed leaf nets are routed again with the other changed
# nets. The set holds the scan chains' first and last registers too, as sign-off's does: run s10 failed sign-off
# on the last register of scan chain 13, 53.3 ps early at SS, which a set of the four data port groups left out.
proc port_register_clock_pins {} {
  set patterns {hbm_* bsi_* bsr_* cmd_* scan_in* scan_out*}
  set names {}
  foreach pin [get_fanout -from [get_ports -filter "direction == input" $patterns] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin]} { lappend names [get_full_name $clock_pin] }
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output" $patterns] -startpoints_only -flat] {
    if {[get_property $pin name] eq "CLK"} { lappend names [get_full_name $pin] }
  }
  return [lsort -unique $names]
}

# The clock gate, or the clock port, that a clock net hangs from through buffers
# A register moves only between nets under the same gate: a first trial on run s8's repaired database moved the
# return FIFO's free-running capture registers onto the gated clocks of the FIFO entries beside them.
proc clock_source_of {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![string match BUFx* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
}

# A leaf buffer left without a load comes out, and the net that drove it loses its wire, to be routed again
# A leaf net whose driver is not a buffer (a clock gate) keeps its last register.
proc remove_idle_clock_buffer {net} {
  if {[llength [$net getITerms]] != 1} return
  set buffer [[lindex [$net getITerms] 0] getInst]
  set input_net [[$buffer findITerm A] getNet]
  puts "Port registers: [$buffer getName] drives no register now and comes out"
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  set wire [$input_net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

proc move_port_registers {limit target radius delay_master} {
  set block [ord::get_db_block]
  set early {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [::clock_arrival::measure clk] - pins means
  set mean [dict get $means slow]
  # Every register's offset from the mean at SS, its place and its leaf net
  set registers {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set term [$inst findITerm [get_property $pin name]]
    lassign [$inst getLocation] x y
    dict set registers $name [list [expr {1e12 * ([dict get $corners slow] - $mean)}] $x $y $term]
  }
  set ports [port_register_clock_pins]
  set moved 0
  set worst_before 0
  foreach name $ports {
    if {![dict exists $registers $name]} continue
    lassign [dict get $registers $name] offset x y term
    if {abs($offset) > abs($worst_before)} { set worst_before $offset }
    if {abs($offset) <= $limit} continue
    set old_net [$term getNet]
    set driver [[$old_net getFirstOutput] getInst]
    if {[llength [$old_net getITerms]] == 2 && ![string match BUFx* [[$driver getMaster] getName]]} {
      puts [format "Port registers: %s %.1f ps from the mean at SS, left as the only load of %s" $name $offset \
        [$driver getName]]
      continue
    }
    set source [clock_source_of $old_net]
    set best ""
    set best_distance [expr {$radius * $dbu}]
    dict for {other record} $registers {
      lassign $record other_offset other_x other_y other_term
      if {abs($other_offset) > $target} continue
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance >= $best_distance} continue
      set net [$other_term getNet]
      if {$net eq $old_net || [$net getSigType] ne "CLOCK" || [clock_source_of $net] ne $source} continue
      set best [list $other $other_offset $net]
      set best_distance $distance
    }
    if {$best eq ""} {
      if {$offset < 0} {
        dict lappend early [$old_net getName] $term
        continue
      }
      puts [format "Port registers: %s %.1f ps from the mean at SS, no leaf net within %.0f um" $name $offset $radius]
      continue
    }
    lassign $best other other_offset net
    $term disconnect
    $term connect $net
    incr moved
    remove_idle_clock_buffer $old_net
    puts [format "Port registers: %s %.1f ps from the mean at SS moves to %s, the leaf net of %s at %.1f ps, %.1f um away" \
      $name $offset [$net getName] $other $other_offset [expr {double($best_distance) / $dbu}]]
  }
  # The early ones with no such net get a delay buffer ahead of their clock pins, one for each leaf net
  set delayed 0
  set index 0
  dict for {net_name terms} $early {
    set xs [lmap term $terms { lindex [[$term getInst] getLocation] 0 }]
    set ys [lmap term $terms { lindex [[$term getInst] getLocation] 1 }]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] port_eco_delay_$index]
    set output [odb::dbNet_create $block port_eco_delay_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $net_name]
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    $buffer setPlacementStatus PLACED
    foreach term $terms {
      $term disconnect
      $term connect $output
    }
    puts "Port registers: [llength $terms] early registers of $net_name behind [$buffer getName]"
    incr delayed [llength $terms]
    incr index
  }
  puts [format "Port registers: %d of %d moved and %d delayed, worst offset %.1f ps before" $moved [llength $ports] \
    $delayed $worst_before]
  return [expr {$moved + $delayed}]
}

# Registers that launch into an SRAM too soon after its clock
# The design review's hold rule wants every SRAM clock pin at least 50 ps ahead of the registers that launch into
# it, at FF. The clock stage sets the leads and the repair stage takes SRAM clock delay buffers out where one falls
# short, but run s10's final database left banks 4 and 6 at 48.9 and 48.2 ps, with no delay buffer left to take
# out. A launching register under the target gets delay buffers ahead of its clock pin, shared with the other such
# registers of its leaf net, added one at a time while the latest of them still leads by less than the target.
# The new nets have no parasitics until the final extraction, so each step counts only the buffer's own delay.
# Port registers are left out: a delay there would move them off the clock's mean arrival, which sign-off bounds.
proc sram_launcher_lead {name pins} {
  return [expr {[lindex [clock_latencies $pins fast] 0] - [lindex [clock_latencies [get_pins $name/clk] fast] 0]}]
}
proc delay_sram_launchers {target delay_master most} {
  set block [ord::get_db_block]
  set ports [port_register_clock_pins]
  set ports_left 0
  set master [[ord::get_db] findMaster $delay_master]
  set index 0
  set delayed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set groups [dict create]
    set group_pins [dict create]
    foreach pin [launch_clock_pins $inputs] {
      set lead [sram_launcher_lead $name [list $pin]]
      if {$lead >= $target} continue
      if {[get_full_name $pin] in $ports} {
        incr ports_left
        continue
      }
      set term [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
      dict lappend groups [[$term getNet] getName] $term
      dict lappend group_pins [[$term getNet] getName] $pin
    }
    if {![dict size $groups]} continue
    puts [format "SRAM launchers: %s leads by %.1f ps at FF, %d registers on %d leaf nets under %.0f ps" $name \
      [sram_launcher_lead $name [launch_clock_pins $inputs]] [llength [concat {*}[dict values $groups]]] \
      [dict size $groups] $target]
    dict for {net_name terms} $groups {
      set pins [dict get $group_pins $net_name]
      set xs [lmap term $terms { lindex [[$term getInst] getLocation] 0 }]
      set ys [lmap term $terms { lindex [[$term getInst] getLocation] 1 }]
      set input [$block findNet $net_name]
      for {set step 0} {$step < $most && [sram_launcher_lead $name $pins] < $target} {incr step} {
        set buffer [odb::dbInst_create $block $master sram_eco_delay_$index]
        set output [odb::dbNet_create $block sram_eco_delay_${index}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
        $buffer setPlacementStatus PLACED
        foreach term $terms {
          $term disconnect
          $term connect $output
        }
        set input $output
        incr index
      }
      puts [format "SRAM launchers: %d registers of %s behind %d delay buffers, leading by %.1f ps" [llength $terms] \
        $net_name $step [sram_launcher_lead $name $pins]]
      incr delayed [llength $terms]
    }
  }
  puts "SRAM launchers: $delayed registers delayed by $index buffers, $ports_left port registers under the target left"
  return $delayed
}

set ::clock_tree_built 1
load_corners repair
set_propagated_clock [all_clocks]
source flow/doradito_cps/route_layers.tcl

# Time the repaired database on its extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/repair_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]

# Note the cells before the edits, and let the global router follow the changed nets
set cells [note_cells]
remove_fillers
set wide_rules [take_off_wide_rules]
global_route -start_incremental

# Move the port registers that sit far from the mean
# The limit leaves 5 ps to sign-off's 50 ps for the routing of the changed leaf nets.
set moved [move_port_registers 45 15 20 BUFx2_ASAP7_75t_SL]

# Delay the registers that launch into an SRAM with less than the hold rule's lead, leaving 5 ps for the
# routing of the changed leaf nets
set sram_delayed [delay_sram_launchers 55 BUFx2_ASAP7_75t_SL 3]

# Repair the nets still over their slew limit, on their extracted parasitics
# The repair stage repairs slew on the global routes, and the detailed routes detour further: run s10's final
# database had 83 pins over the limit at SS after it, the worst at 428 ps. repair_design here repairs only the
# nets over a limit; rsz::repair_net_cmd, which the repair stage calls after repair_design, crashed when called
# first (SIGFPE in a trial on s11's global-routed database). The new nets have no parasitics until the final
# extraction (EST-0027), so the final stage's electrical reports measure the result.
# A stop in repair_design, as the repair stage's on the global routes (RSZ-0074), leaves the stage's other edits.
set slew_nets [dict size [slew_violator_nets]]
if {[catch {repair_design} message]} {
  puts "ECO: repair_design stopped at $message"
}
puts "ECO: $slew_nets nets over their slew limit on the extracted parasitics,\
  [dict size [slew_violator_nets]] after repair_design"

# Swap thresholds on the failing setup paths, in the functional case
# The margin covers the step to the final extraction; the SLVT cap stays under the specification's 25%.
set setup_before [lindex [setup_state 0] 0]
set swaps [setup_vt_swaps 5 20 0.20]
# The incremental timing kept a stale worst slack after the swaps (-919 ps against -37 ps on the paths in a trial
# on run s8e's final database), so the delays are computed again before the next repair reads them.
sta::delays_invalid

# Size up the cells of the paths that the swaps left failing
# In a trial on s8's repaired database the swaps left 16 endpoints at up to -11.1 ps, and this repair met all of
# them with 11 cells sized up and 36 swapped, in 12 minutes. A resized cell is legalised and its nets routed again.
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp
sta::delays_invalid
set setup_after [lindex [setup_state 0] 0]
puts [format "ECO: %d cells swapped to a lower threshold, then sized, worst setup slack %s ps before and %s ps after" $swaps \
  [expr {$setup_before eq "" ? "met" : [format %.1f $setup_before]}] \
  [expr {$setup_after eq "" ? "met" : [format %.1f $setup_after]}]]

# Buffer the hold misses with the scan enable free, as in the repair stage
unset_case_analysis [get_ports $scan_enable_port]
set hold_before [sta::worst_slack -min]
puts [format "ECO: worst hold slack %.1f ps before" $hold_before]
repair_timing -hold -hold_margin 10
read_constraints

# Legalise the new cells and drop the wires of the changed nets
legalise_changed $cells
set changed [drop_changed_wires $cells]
puts "ECO: $changed nets to route again"
end_incremental_route eco $wide_rules

report_summary eco_global
save_stage eco_global
