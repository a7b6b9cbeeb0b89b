tb/prims/BB.sv
tb/prims/DCCA.sv
tb/prims/DELAYF.sv
tb/prims/DELAYG.sv
tb/prims/EHXPLLL.sv
tb/prims/IDDRX1F.sv
tb/prims/ODDRX1F.sv
tb/prims/OSCG.sv
