model/lltlb_ref_pkg.sv
tb/lltlb_tb.sv
tb/models/fakeram_256x128.v
tb/models/asap7_cells.v
