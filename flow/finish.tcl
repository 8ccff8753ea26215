# Final layout

set load_db $::env(INPUT_DB)
source flow/load.tcl
set reports $::env(REPORTS_DIR)

# Write the final views
write_def $::env(RESULTS_DIR)/llc_subbank.def
write_verilog -remove_cells $netlist_removed_cells $::env(RESULTS_DIR)/llc_subbank.v

# Stream out
# The SRAM models have no layout of their own, so their cells stay empty.
stream_out $::env(PLATFORM_DIR)/KLayout/asap7.lyt [glob $::env(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds] \
  $gds_empty_cells $::env(RESULTS_DIR)/llc_subbank.gds
puts "GDS: [file size $::env(RESULTS_DIR)/llc_subbank.gds] bytes"
