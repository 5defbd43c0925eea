# Decoupage scan mode

# Hold TEST_MODE high so that the test clock mux drives the pixel clock tree from CLK_CORE and every register shifts on one clock.
set_case_analysis 1 [get_ports TEST_MODE]

# Test clock
create_clock -name CLK_CORE -period 40.0 [get_ports CLK_CORE]
set_clock_uncertainty -setup 1.2 [get_clocks CLK_CORE]
set_clock_uncertainty -hold 0.05 [get_clocks CLK_CORE]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tester drivers and loads
# Each output drives the tester's 10 pF and the 0.1 pF of its bond pad. The port net has no wire, so no extraction sees the bond pad and it is counted here.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.1 [all_outputs]

# Scan enable
# Leave SCAN_EN free, without case analysis, so that this mode times both shift and capture. Capture paths between the core and pixel clock trees, both driven by CLK_CORE here, are timed in no other mode.
set_input_delay -clock CLK_CORE -max 8.0 [get_ports SCAN_EN]
set_input_delay -clock CLK_CORE -min 0.0 [get_ports SCAN_EN]

# Forwarded test clock
create_generated_clock -name VOUT_CLK -source [get_ports CLK_CORE] -divide_by 1 [get_ports VOUT_CLK]

# Scan inputs and capture inputs
# VIN_CLK reaches only the deselected input of the test clock mux here, so its delay times nothing and only keeps the port constrained.
set tester_inputs [get_ports {VIN_CLK VIN_D[*] VIN_DE VIN_HS VIN_VS}]
set_input_delay -clock CLK_CORE -max 8.0 $tester_inputs
set_input_delay -clock CLK_CORE -min 0.0 $tester_inputs

# Scan outputs and capture outputs
set tester_outputs [get_ports {VOUT_D[*] VOUT_DE VOUT_LS VOUT_FS BIST_DONE BIST_FAIL IRQ}]
set_output_delay -clock CLK_CORE -max 8.0 $tester_outputs
set_output_delay -clock CLK_CORE -min 0.0 $tester_outputs

# Reset input
# RESET_N gets no external delay, because its bound below counts from the pad.
set_input_delay -clock CLK_CORE 0.0 [get_ports RESET_N]

# In test mode RESET_N bypasses the reset synchronizers and clears registers directly, so bound it and drop its hold check as in the other modes.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports RESET_N]
set_false_path -hold -from [get_ports RESET_N]
