# Synthesis of the netlist additions with the release's libraries and cell
# limits, mapped for area
yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt { LVT SLVT } {
  foreach group { AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz } {
    lappend libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
set dont_use {}
foreach pattern $::env(ECO_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
foreach lib $libs {
  read_liberty -lib $lib
}

read_verilog $::env(ECO_DELTA)
synth -top rpfs_error_tag_eco -flatten
yosys rename -wire t:*DFF*
dfflibmap -liberty [lindex $libs 3] {*}$dont_use
opt
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -D 1176
splitnets
opt_clean -purge
stat {*}$liberty_args
write_json $::env(ECO_JSON)
write_verilog -noattr $::env(ECO_JSON).v
