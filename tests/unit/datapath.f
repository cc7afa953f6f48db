--timescale 1ns/1ps
rtl/dalby_pkg.sv
tb/models/fakeram7_64x256.sv
tb/models/ICGx1_ASAP7_75t_R.sv
-y rtl
+libext+.sv
tests/unit/datapath_tb.sv
