rtl/llc_pkg.sv
tb/llc_tb_pkg.sv
tb/llc_reference.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
rtl/clock_gate.sv
rtl/reset_synchronizer.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/compressor.sv
rtl/decompressor.sv
rtl/ecc_encoder.sv
rtl/ecc_decoder.sv
rtl/row_aligner.sv
rtl/axi_register_file.sv
rtl/event_counters.sv
rtl/segment_allocator.sv
rtl/tag_lookup.sv
rtl/tag_store.sv
rtl/data_store.sv
rtl/request_stage.sv
rtl/response_stage.sv
rtl/victim_stage.sv
rtl/pipeline_control.sv
rtl/llc_subbank.sv
tb/llc_subbank_tb.sv
