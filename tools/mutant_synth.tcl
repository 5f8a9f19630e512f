# Tracker unit synthesis for the mutant proof

set out_dir $::env(MUTANT_SYNTH_OUT)
file mkdir $out_dir
set_thread_count $::env(MUTANT_THREADS)

# Read the cells and the track bank
foreach library $::env(MUTANT_LIBS) {
  read_liberty $library
}

# Keep the registers as the block's synthesis does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Build for area
# The proof needs only a correct netlist, so no clock is given.
puts "mutant_synth: $::env(MUTANT_TOP) from [llength $::env(MUTANT_SOURCES)] files"
read_rtl -top $::env(MUTANT_TOP) {*}$::env(MUTANT_SOURCES)
synthesize -effort low -stages $out_dir/stages
report_results
write_netlist -flat -paths $out_dir/$::env(MUTANT_TOP).v
puts "mutant_synth: [llength [get_cells *]] cells in $out_dir/$::env(MUTANT_TOP).v"
