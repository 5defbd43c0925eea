# Decoupage clocks and interfaces

# Core clock
create_clock -name CLK_CORE -period 8.474 [get_ports CLK_CORE]
set_clock_uncertainty -setup 0.255 [get_clocks CLK_CORE]
set_clock_uncertainty -hold 0.05 [get_clocks CLK_CORE]

# Pixel clock
create_clock -name VIN_CLK -period 12.5 [get_ports VIN_CLK]
set_clock_uncertainty -setup 0.375 [get_clocks VIN_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks VIN_CLK]

# Forwarded panel clock
create_generated_clock -name VOUT_CLK -source [get_ports VIN_CLK] -divide_by 1 [get_ports VOUT_CLK]
set_clock_uncertainty -setup 0.375 [get_clocks VOUT_CLK]
set_clock_uncertainty -hold 0.05 [get_clocks VOUT_CLK]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board drivers and loads
# Each output drives the board's 10 pF and the 0.1 pF of its bond pad. The port net has no wire, so no extraction sees the bond pad and it is counted here.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.1 [all_outputs]

# Video input
set video_inputs [get_ports {VIN_D[*] VIN_DE VIN_HS VIN_VS}]
set_input_delay -clock VIN_CLK -max 5.6 $video_inputs
set_input_delay -clock VIN_CLK -min 1.5 $video_inputs

# Panel output
set panel_outputs [get_ports {VOUT_D[*] VOUT_DE VOUT_LS VOUT_FS}]
set_output_delay -clock VOUT_CLK -max 5.0 $panel_outputs
set_output_delay -clock VOUT_CLK -min -1.0 $panel_outputs

# Status outputs
set status_outputs [get_ports {BIST_DONE BIST_FAIL IRQ}]
set_output_delay -clock CLK_CORE -max 1.7 $status_outputs
set_output_delay -clock CLK_CORE -min 0.0 $status_outputs

# Reset input
# RESET_N gets no external delay, because its bound below counts from the pad.
set_input_delay -clock CLK_CORE 0.0 [get_ports RESET_N]

# RESET_N asserts asynchronously and every domain releases it through its own reset synchronizer, so bound it like a crossing and drop its hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports RESET_N]
set_false_path -hold -from [get_ports RESET_N]

# Clock crossings
# Bound the words and Gray pointers of both FIFOs to 8.0 ns and drop their hold checks, because CLK_CORE and VIN_CLK are asynchronous and every transfer passes a synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks VIN_CLK]
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks VIN_CLK]

# Bound the crossing from the pixel clock to the core clock the same way, for the same reason.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks VIN_CLK] -to [get_clocks CLK_CORE]
set_false_path -hold -from [get_clocks VIN_CLK] -to [get_clocks CLK_CORE]
