set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeregfile_64x64.lef

read_verilog $::env(AUDIT_CASE_NETLIST)
link_design $::env(AUDIT_CASE_TOP)
write_db $::env(AUDIT_CASE_ODB)
