# Larimar-UMH: turn a gate netlist into an unplaced database
# For a trial of sign-off's rtl check on a synthesis netlist, without a
# layout: the check reads the netlist from files.odb, whose stage the -D
# option chooses.
#   NETLIST=build/larimar_umh/1_synth.v ODB=build/larimar_umh/trial.odb \
#     openroad -no_init -no_splash -exit -threads 2 scripts/netlist_odb.tcl
#   signoff run signoff/larimar_umh.toml --only rtl -D stage=trial --out build/signoff/rtl_trial
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeregfile_64x64} {
    read_lef $lef_dir/$macro.lef
}
read_verilog $::env(NETLIST)
link_design larimar_umh
write_db $::env(ODB)
