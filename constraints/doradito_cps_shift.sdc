# Scan shift mode clocks

# Tester clocks at 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
# The chip bypasses its divider in shift mode, so axi_clk is the tester clock on its own port, in phase with clk.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]

# Hold scan on
# The tester holds scan_en high for the whole shift, so only the chains' shift paths are timed.
set_case_analysis 1 [get_ports scan_en]

# Margins and port budgets shared by both modes
source [file join [file dirname [info script]] doradito_cps_ports.sdc]
