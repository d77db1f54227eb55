source [file join [file dirname [info script]] func.sdc]

# SCAN AND TEST PORTS LEFT FREE
# Synthesis and layout time the functional clocks with scan_en and test_mode free, so that
# repair also sees the shift paths and the raw reset paths of test mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en, test_mode and, in test mode, the reset ports reach the flops of both clocks and the
# pixel port's ready. They change only while the tester clocks at 40 ns, so their paths get
# four clk_pix cycles here, which also keeps the clk_rpt flops clear of clk_pix edge pairs.
# Sign-off's shift mode times scan_en and the reset ports at 40 ns without this exception, and
# holds test_mode, which stays set through a whole test.
set_multicycle_path 4 -setup -from [get_ports {scan_en test_mode pix_rst_n rpt_rst_n}]
# scan_en may change at a tester clock edge, as its minimum input delay of 0 allows, so its hold
# check goes back to the launching edge, counted in capture cycles as the setup multicycle is.
set_multicycle_path 3 -hold -end -from [get_ports scan_en]
# The tester holds the other test ports still around every clock edge, so they need no hold repair.
set_false_path -hold -from [get_ports {test_mode pix_rst_n rpt_rst_n}]
