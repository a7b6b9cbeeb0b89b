rtl/mac/mac_port.sv
