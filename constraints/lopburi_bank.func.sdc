# lopburi_bank, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# Scan enable is held low: every flop captures its functional input, the clock gates follow their enables and
# the macros follow their own chip enables.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Command and response on clk
set command_inputs [get_ports {cmd_valid cmd_data[*] cmd_fill[*]}]
set response_outputs [get_ports {cmd_ready rsp_valid rsp_data[*] rsp_status[*]}]
set_input_delay {*}$core_clock -min 0 $command_inputs
set_input_delay {*}$core_clock -max 410 $command_inputs
set_output_delay {*}$core_clock -min 0 $response_outputs
set_output_delay {*}$core_clock -max 365 $response_outputs

# APB on pclk
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_pready apb_prdata[*] apb_pslverr apb_irq}]
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_input_delay {*}$apb_clock -max 2500 $apb_inputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_output_delay {*}$apb_clock -max 2500 $apb_outputs

# Scan ports, idle in this mode
# Chain 0 holds the pclk flops and the other chains the clk flops. Each port keeps the budget of the other ports
# on its clock, so that the last flop of every chain still has a timed path to its output.
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_clock -max 2500 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_clock -max 2500 [get_ports {scan_out[0]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 1} {$chain < 24} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$core_clock -max 410 $core_scan_inputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$core_clock -max 365 $core_scan_outputs

# Crossings between clk and pclk
# Every path between the two clocks ends at a two-flop synchroniser or at a register that samples held data after
# a synchronised toggle. Each is bounded to one core period without clock latency, and its hold check is cut.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound in the other direction.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and presetn reach only the first stage of their reset synchronisers. Each gets an input delay of 0 on the
# clock of its synchroniser so that its path is timed at all, and the bound of one core period replaces that check.
# Their hold check is cut.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
