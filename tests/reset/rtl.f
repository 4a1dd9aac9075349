// ----------------------------------------------------------------------
// rtl.f: design sources and macro models for simulation
// ----------------------------------------------------------------------

../../rtl/txc_pkg.sv
../../rtl/txc_clock_gate.sv
../../rtl/txc_row_buffer.sv
../../rtl/txc_segment_table.sv
../../rtl/txc_tile_column_terms.sv
../../rtl/txc_tile_config.sv
../../rtl/txc_tile_quantizer.sv
../../rtl/txc_tile_segment_file.sv
../../rtl/txc_tile_test.sv
../../rtl/txc_tile_variance.sv
../../rtl/txc_tile_window_sums.sv
../../rtl/txc_tile.sv
../../rtl/txc_top_decoder.sv
../../rtl/txc_top_divider.sv
../../rtl/txc_top_feeder.sv
../../rtl/txc_top_multiplier.sv
../../rtl/txc_top_results.sv
../../rtl/txc_top_square_root.sv
../../rtl/txc_top_statistics.sv
../../rtl/txc_top_table_port.sv
../../rtl/txc_top.sv
../../models/fakeram_256x64.v
../../models/fakeregfile_64x64.v
