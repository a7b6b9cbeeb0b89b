rtl/sram/sram_ctrl.sv
