rtl/lane/lane_parser.sv
rtl/lane/hold_buffer.sv
rtl/lane/port_lane.sv
