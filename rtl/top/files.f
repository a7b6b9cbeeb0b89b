rtl/top/ackf_clocks.sv
rtl/top/reset_ctrl.sv
rtl/top/pipe_slice.sv
rtl/top/ackf_top.sv
