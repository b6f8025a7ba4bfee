# Sampled port arcs of the hand-off views

# Ports compared between the timing models and flat timing
set sample_inputs {cmd_valid hbm_fill_data[0] bsi_credit bsr_valid s_axi_awvalid s_axi_wdata[0]}
set sample_outputs {cmd_rsp_valid hbm_evict_data[0] bsi_valid bsr_credit s_axi_rvalid s_axi_rdata[0]}

# Clock of a port
proc port_clock {port} {
  return [expr {[string match s_axi_* $port] ? "axi_clk" : "clk"}]
}

# Constrain the sampled ports as write_timing_model sees them
# The model leaves out port delays, loads, derates and uncertainty, so only the clocks, an ideal input edge at the
# clock's own edge and the output loads of the functional constraints are set.
proc constrain_sample_ports {} {
  create_clock -name clk -period 1000 [get_ports clk]
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
  set_propagated_clock [all_clocks]
  set_load 2 [all_outputs]
  set_load 5 [get_ports -filter "direction == output" hbm_*]
  foreach port $::sample_inputs {
    set_input_delay 0 -clock [port_clock $port] [get_ports $port]
  }
  foreach port $::sample_outputs {
    set_output_delay 0 -clock [port_clock $port] [get_ports $port]
  }
}

# Measure each sampled port in ps
# An input gets its setup and hold requirement at the clock pin, the period less the setup slack and the negated
# hold slack. An output gets its latest and earliest arrival after the clock edge at the clock pin. A path found is
# read at once, because the next search frees it.
proc sample_port_figures {{scene ""}} {
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set figures {}
  foreach port $::sample_inputs {
    set period [expr {[port_clock $port] eq "axi_clk" ? 2000.0 : 1000.0}]
    foreach {name delay} {setup max hold min} {
      set path [lindex [find_timing_paths {*}$scenes -from [get_ports $port] -path_delay $delay] 0]
      if {$path eq ""} { error "no $name path from input $port" }
      set slack [sta::time_sta_ui [$path slack]]
      dict set figures $port $name [expr {$name eq "setup" ? $period - $slack : -$slack}]
    }
  }
  foreach port $::sample_outputs {
    foreach {name delay} {late max early min} {
      set path [lindex [find_timing_paths {*}$scenes -to [get_ports $port] -path_delay $delay] 0]
      if {$path eq ""} { error "no $name path to output $port" }
      dict set figures $port $name [sta::time_sta_ui [$path data_arrival_time]]
    }
  }
  unset path
  return $figures
}
