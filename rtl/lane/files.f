rtl/lane/port_lane.sv
