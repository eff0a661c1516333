# NETLIST SIMULATION
# The simulator runs the netlist in four states from an unknown start, with the
# cells' specify blocks off: $(call netlist-sim,TOP,FILES,DEFINES)
netlist-sim = poppy sim --top $(1) $(addprefix -D ,$(3)) -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 $(2)
