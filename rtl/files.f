rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/queue_fifo.sv
rtl/skid_buffer.sv
rtl/sram_check_data.sv
rtl/sram_check_parity.sv
rtl/sram_tag.sv
rtl/sram_merge_data.sv
rtl/sram_byte_enable.sv
rtl/secded_encoder.sv
rtl/secded_syndrome.sv
rtl/secded_correct.sv
rtl/addr_translator.sv
rtl/lockstep_core.sv
rtl/lockstep_compare.sv
rtl/safety_unit.sv
rtl/axi_if.sv
rtl/sched_if.sv
rtl/write_path.sv
rtl/read_path.sv
rtl/check_cache.sv
rtl/merge_tracker.sv
rtl/chambal_iecc.sv
