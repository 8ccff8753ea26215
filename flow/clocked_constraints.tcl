# Constraints behind the clock trees

# Read the constraints again
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Free the scan enable
# The functional constraints hold scan_en low, which leaves the shift paths untimed; free, they get hold repair too.
unset_case_analysis [get_ports scan_en]
set scan_enable_free 1
