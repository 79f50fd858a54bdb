yosys -import
source flow/$::env(LEVEL)/setup.tcl

# The ECO analysis netlist. Mapping and register names follow the level's synthesis, but every wire of the instances that an ECO changes is kept (the reader inlines them, so they are selected by name), so that the patch tool finds each RTL signal's function in both the frozen and the changed RTL. The netlist serves the analysis only and is never placed.
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set main_vt [lindex $vt_flavours 0]
set map_libs {}
foreach vt $vt_flavours {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123} {
    lassign [split $group _] name date
    set lib [glob $lib_dir/asap7sc7p5t_${name}_${vt}VT_SS_nldm_${date}.lib*]
    read_liberty -lib -overwrite $lib
    if {$vt eq $main_vt} {
      lappend map_libs $lib
    }
  }
}
foreach block $blocks {
  read_liberty -lib $block_views/${block}_SS.lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_slang --threads $::env(THREADS) --top $design --ignore-assertions {*}$::env(RTL)
hierarchy -check -top $design
foreach instance $::env(ECO_INSTANCES) {
  setattr -set keep 1 $design/w:$instance.*
}

synth -top $design -flatten
opt -purge
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty [lsearch -inline $map_libs *SEQ*] {*}$dont_use_args
opt
setundef -zero
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$main_vt H -locell TIELOx1_ASAP7_75t_$main_vt L
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
