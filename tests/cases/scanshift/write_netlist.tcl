# ------------------------------------------------------------------
# write_netlist.tcl    Test netlist rewritten by OpenROAD
# ------------------------------------------------------------------

# The scan check reads netlists that OpenROAD writes, so the hand-written
# test netlist goes through the same writer first.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef

read_verilog $::env(NETLIST_IN)
link_design $::env(NETLIST_TOP)

write_verilog $::env(NETLIST_OUT)
