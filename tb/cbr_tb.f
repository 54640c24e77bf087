// ============================================================================
// cbr_tb.f : file list of the top-level testbench
// ============================================================================
rtl/cbr_sync.sv
rtl/cbr_clock_gate.sv
rtl/cbr_reset_sync.sv
rtl/cbr_tile_ram.sv
rtl/cbr_lib_ram.sv
rtl/cbr_queue_ram.sv
rtl/cbr_input.sv
rtl/cbr_detect.sv
rtl/cbr_vqueue.sv
rtl/cbr_mul.sv
rtl/cbr_lane.sv
rtl/cbr_patch.sv
rtl/cbr_tilebuf.sv
rtl/cbr_output.sv
rtl/cbr.sv
tb/models/fakeregfile_128x64.v
tb/models/fakeram_256x128.v
tb/models/fakeram7_256x34.v
tb/models/ICGx2_ASAP7_75t_L.v
tb/formal/cbr_input_props.sv
tb/formal/cbr_vqueue_props.sv
tb/formal/cbr_tilebuf_props.sv
tb/formal/cbr_tilebuf_words.sv
tb/cbr_tb.sv
