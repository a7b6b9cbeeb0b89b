rtl/host/host_bus.sv
rtl/host/link_monitor.sv
