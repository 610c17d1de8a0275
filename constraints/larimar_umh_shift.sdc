# Larimar-UMH scan shift mode

# Clocks at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# Shift with the reset bypass and the scan path selected
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] larimar_umh_ports.sdc]

# Resets in shift
# The ports SDC bounds both resets by one core period (943 ps), which is the
# functional budget. In shift mode the tester drives the resets on the shift
# clock, and through the test-mode bypass rst_n reaches every reset pin
# directly; its bound here is one shift period, as for any input of this
# mode. Hold stays unchecked as in the ports SDC.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n ref_rst_n}]
