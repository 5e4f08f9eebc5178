rtl/common/rbf_clock_gate.sv
rtl/common/rbf_sync.sv
rtl/common/rbf_reset_sync.sv
rtl/common/rbf_delay_ram.sv
rtl/tile/rbf_tile_config.sv
rtl/tile/rbf_delay_eval.sv
rtl/tile/rbf_read_control.sv
rtl/tile/rbf_funnel.sv
rtl/tile/rbf_extractor.sv
rtl/tile/rbf_history.sv
rtl/tile/rbf_compensate.sv
rtl/tile/rbf_accumulate.sv
rtl/tile/rbf_cic.sv
rtl/tile/rbf_halfband.sv
rtl/tile/rbf_tile_output.sv
rtl/tile/rbf_tile.sv
rtl/top/rbf_elem_input.sv
rtl/top/rbf_sequencer.sv
rtl/top/rbf_spine_row.sv
rtl/top/rbf_feeder.sv
rtl/top/rbf_merge_stage.sv
rtl/top/rbf_sample_output.sv
rtl/top/rbf_crc8.sv
rtl/top/rbf_cmd_receiver.sv
rtl/top/rbf_packet_fifo.sv
rtl/top/rbf_entry_stage.sv
rtl/top/rbf_top.sv

rtl/sim/fakeregfile_128x64.sv
