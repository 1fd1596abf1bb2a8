-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
tb/models/fakeram_256x128.sv
tb/models/fakeram7_256x32.sv
rtl/mxu_release_pkg.sv
rtl/mxu_clock_gate.sv
rtl/mxu_sync.sv
rtl/mxu_reset_sync.sv
rtl/mxu_sram_256x128.sv
rtl/mxu_sram_256x32.sv
rtl/mxu_fill.sv
rtl/mxu_column.sv
rtl/mxu_tile_row.sv
rtl/mxu_tile.sv
rtl/mxu_revision_bit.sv
rtl/mxu_regs.sv
rtl/mxu_reg_bridge.sv
rtl/mxu_cmd.sv
rtl/mxu_load.sv
rtl/mxu_seq.sv
rtl/mxu_feed.sv
rtl/mxu_drain.sv
rtl/mxu_top.sv
tb/mxu_tb.sv
