# Decoupage functional mode

# Hold TEST_MODE low, as the board ties it, so that the test clock mux passes VIN_CLK to the pixel clock tree.
set_case_analysis 0 [get_ports TEST_MODE]

# Hold SCAN_EN low, as the board ties it, because with TEST_MODE low it only requests MBIST, which the mbist mode times.
set_case_analysis 0 [get_ports SCAN_EN]

source [file join [file dirname [info script]] decoupage_common.sdc]
