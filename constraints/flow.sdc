source [file join [file dirname [info script]] func.sdc]

# SCAN AND TEST PORTS LEFT FREE
# Synthesis and layout time the functional clocks with scan_en and test_mode free, so that
# repair also sees the shift paths and the raw reset paths of test mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# scan_en, test_mode and, in test mode, the reset ports reach the flops of both clocks and the
# pixel port's ready. They change only while the tester clocks at 40 ns, so their paths get
# four clk_pix cycles here, which also keeps the clk_rpt flops clear of clk_pix edge pairs.
set_multicycle_path 4 -setup -from [get_ports {scan_en test_mode pix_rst_n rpt_rst_n}]
# The tester holds these ports still around every clock edge, so they need no hold repair.
set_false_path -hold -from [get_ports {scan_en test_mode pix_rst_n rpt_rst_n}]
