# Doradito-CPS hand-off abstract and timing models
source flow/doradito_cps/setup.tcl
source scripts/views_ports.tcl
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set failures 0

# Damage a copy of the views for a failing case
if {[info exists ::env(VIEW_EDIT)] && $::env(VIEW_EDIT) ne ""} {
  puts "Applying $::env(VIEW_EDIT)"
  source $::env(VIEW_EDIT)
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Read the abstract and the late and early timing model of each corner
read_lef $tech_lef
read_lef $view_dir/$design_name.lef
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner -max $view_dir/${design_name}_$corner.lib
  read_liberty -corner $corner -min $view_dir/${design_name}_${corner}_early.lib
}
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} { error "$view_dir/$design_name.lef holds no macro $design_name" }

# Compare the outline with the layout's and with the fixed outline
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set def [open $build_dir/final.def]
while {[gets $def line] >= 0 && ![regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> die_x die_y]} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
}
close $def
if {![info exists die_x] || ![info exists def_units]} { error "no UNITS or DIEAREA in $build_dir/final.def" }
if {abs($die_x / double($def_units) - $width) > 1e-6 || abs($die_y / double($def_units) - $height) > 1e-6} {
  fail "abstract outline $width x $height um differs from the layout's die"
}
puts [format "views: abstract %.3f x %.3f um, fixed outline %.3f x %.3f um%s" $width $height $die_width $die_height \
  [expr {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6 ? " (differs, an older layout)" : ""}]]

# Expected edge of each pin
proc pin_edge {name} {
  switch -glob -- $name {
    hbm_* { return west }
    bsi_* { return east_north }
    bsr_* { return east_south }
    cmd_* - s_axi_* { return north }
    default { return south }
  }
}

# Check every signal pin on its edge and layer, and the supplies on M9
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "M9"} { fail "supply pin $name has a shape on [[$box getTechLayer] getName]" }
    }
    puts "views: supply pin $name, [llength $boxes] straps on M9"
    continue
  }
  lappend signal_pins $name
  dict set directions $name [$mterm getIoType]
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set edges {}
    if {$x0 == 0} { lappend edges west }
    if {$x1 == [$master getWidth]} { lappend edges east }
    if {$y0 == 0} { lappend edges south }
    if {$y1 == [$master getHeight]} { lappend edges north }
    set expected [pin_edge $name]
    set side [lindex [split $expected _] 0]
    if {$edges ne [list $side]} {
      set corners [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]
      fail "pin $name at ([lrange $corners 0 1]) ([lrange $corners 2 3]) touches [expr {[llength $edges] ? $edges : "no edge"}], not the $side edge"
    } elseif {$expected eq "east_north" && 2 * $y0 < [$master getHeight] || $expected eq "east_south" && 2 * $y1 > [$master getHeight]} {
      fail "pin $name at y [expr {$y0 / double($dbu)}] um is outside its half of the east edge"
    }
    if {$layer ni {M2 M3 M4 M5 M6 M7}} { fail "pin $name is on $layer, outside the signal layers M2 to M7" }
  }
}
puts "views: [llength $signal_pins] signal pins checked for edge and layer"

# Check that every routing layer is blocked over the whole macro
set blocked {}
foreach obstruction [$master getObstructions] {
  if {[$obstruction xMin] == 0 && [$obstruction yMin] == 0 && [$obstruction xMax] == [$master getWidth] \
    && [$obstruction yMax] == [$master getHeight]} {
    lappend blocked [[$obstruction getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {$layer ni $blocked} { fail "no obstruction covers the macro on $layer" }
}

# Read the ports that the functional mode leaves without arcs
# The sign-off configuration lists the reserved command bits and the constant response fields.
set config [open signoff/doradito_cps.toml]
set text [read $config]
close $config
set arcless {scan_en}
foreach what {constant_output unread_input} {
  if {![regexp "what = \"$what\"\\s*names = \\\[(.*?)\\\]\\s*reason" $text -> names]} {
    error "no $what list in signoff/doradito_cps.toml"
  }
  lappend arcless {*}[regsub -all {[",]} $names " "]
}

# Domain of a port
proc port_domain {name} {
  return [expr {[string match s_axi_* $name] || $name in {axi_rst_n scan_in[15] scan_out[15]} ? "axi_clk" : "clk"}]
}

# Collect the arcs of every port of a model
# The arcs are read from the file, and read_liberty above has parsed it.
proc model_arcs {file} {
  set in [open $file]
  set arcs {}
  set port ""
  set related ""
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> port]} {
      dict set arcs $port {}
    } elseif {[regexp {related_pin : "(\w+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type] && $related ne ""} {
      set roles {setup_rising setup hold_rising hold rising_edge output}
      set role [expr {[dict exists $roles $type] ? [dict get $roles $type] : $type}]
      dict lappend arcs $port "$role $related"
      set related ""
    }
  }
  close $in
  return $arcs
}

# Check every port's arcs in every model
foreach view {slow slow_early fast fast_early} {
  set arcs [model_arcs $view_dir/${design_name}_$view.lib]
  set counts {timed 0 untimed 0}
  foreach name $signal_pins {
    if {![dict exists $arcs $name]} {
      fail "$view model has no port $name"
      continue
    }
    set found [lsort -unique [dict get $arcs $name]]
    set clock [port_domain $name]
    set base [regsub {\[\d+\]$} $name ""]
    if {$name in {clk axi_clk} || $name in $arcless || $base in $arcless} {
      set expected {}
    } elseif {[dict get $directions $name] eq "OUTPUT"} {
      set expected [list "output $clock"]
    } elseif {$name in {rst_n axi_rst_n}} {
      # The resets' hold paths are false in the constraints, so they have a setup arc only.
      set expected [list "setup $clock"]
    } else {
      set expected [list "hold $clock" "setup $clock"]
    }
    if {$found ne $expected} {
      fail "$view model port $name has arcs {[join $found ", "]}, expected {[join $expected ", "]}"
    }
    dict incr counts [expr {[llength $expected] ? "timed" : "untimed"}]
  }
  puts "views: $view model: [dict get $counts timed] ports timed against their own clock,\
    [dict get $counts untimed] clock, scan enable, reserved or constant ports without arcs"
}

# Write a parent that holds the macro alone
set parent $build_dir/views_parent.v
set netlist [open $view_dir/$design_name.v]
set declarations {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations $line
    lappend connections ".$name\($name\)"
  } elseif {[llength $declarations]} {
    break
  }
}
close $netlist
set out [open $parent w]
puts $out "module ${design_name}_parent ([join [lmap connection $connections { regsub {^\.(\w+)\(.*} $connection {\1} }] ", "]);"
puts $out [join $declarations \n]
puts $out "  $design_name u_macro ([join $connections ", "]);"
puts $out "endmodule"
close $out

# Time the sampled ports through each model and compare them with flat timing
# The late tables are read between their load points, which leaves up to about 0.5 ps, so 2 ps is allowed.
set model_tolerance 2.0
read_verilog $parent
link_design ${design_name}_parent
constrain_sample_ports
foreach corner {slow fast} {
  set flat {}
  set file $build_dir/views_flat_$corner.txt
  if {![file exists $file]} { error "no flat figures in $file" }
  set in [open $file]
  foreach {port name value} [read $in] { dict set flat $port $name $value }
  close $in
  set model [sample_port_figures $corner]
  puts [format "views: %-18s %-6s %9s %9s %9s (%s corner, ps)" port figure model flat difference $corner]
  dict for {port values} $model {
    dict for {name value} $values {
      set other [dict get $flat $port $name]
      set difference [expr {$value - $other}]
      puts [format "views: %-18s %-6s %9.1f %9.1f %9.1f" $port $name $value $other $difference]
      if {abs($difference) > $model_tolerance} {
        fail [format "%s %s %s differs from flat timing by %.1f ps" $corner $port $name $difference]
      }
    }
  }
}

if {$failures} {
  puts "FAIL: the abstract and timing models fail $failures checks"
  exit 1
}
puts "PASS: abstract and all four timing models read, every pin on its edge and layer, every port timed against its clock,\
  sampled ports within $model_tolerance ps of flat timing"
