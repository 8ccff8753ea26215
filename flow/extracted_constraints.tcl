# Constraints on extracted wires

# Count the port budgets from sign-off's reference register
# The port budgets count from the register whose clock stands nearest the mean arrival, chosen when the constraints
# are read. Sign-off reads the extracted parasitics first, so it chooses on the extracted clock trees, while a
# session that reads the constraints straight after loading chooses on unloaded wires. A routed session therefore
# extracts and reads the constraints again before it times or repairs anything. Callers that hold scan_en low set
# its case again afterwards.
extract_parasitics {*}$extract_args -for_timing
source flow/clocked_constraints.tcl
