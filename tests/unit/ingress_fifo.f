-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
rtl/common/irc_reset_sync.sv
rtl/common/irc_sync_2ff.sv
rtl/top/irc_reset_ctrl.sv
rtl/top/irc_ingress_fifo.sv
tests/unit/tb_ingress_fifo.sv
