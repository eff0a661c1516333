-y rtl
-y tb/macros
+libext+.sv
rtl/woodpecker_tsr.sv
tb/tsr_model_pkg.sv
tb/tsr_fabric_pkg.sv
tb/tsr_tb.sv
