# Decoupage MBIST mode

# Hold TEST_MODE low so that the pixel clock tree runs on VIN_CLK while the MBIST controller runs on CLK_CORE.
set_case_analysis 0 [get_ports TEST_MODE]

# Hold SCAN_EN high for the whole MBIST pass, because the controller samples the request through a synchronizer and then runs to BIST_DONE.
set_case_analysis 1 [get_ports SCAN_EN]

source [file join [file dirname [info script]] decoupage_common.sdc]
