# Functional mode clocks

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# AXI clock
# axi_clk is clk divided by two outside the macro with rising edges aligned, so it is a generated clock of clk
# declared on its own port and the crossings between the two are timed.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]

# Hold scan off
# The chip holds scan_en low in functional mode, which keeps the scan muxes and the clock gates' test enable off.
set_case_analysis 0 [get_ports scan_en]

# Margins and port budgets shared by both modes
source [file join [file dirname [info script]] doradito_cps_ports.sdc]
