# ------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis script of fec_decoder
# ------------------------------------------------------------------

set platform    $::env(PLATFORM_DIR)
set file_list   $::env(RTL_FILE_LIST)
set sdc_file    $::env(SYNTH_SDC)
set signoff_dir $::env(SIGNOFF_SDC_DIR)
set out_dir     $::env(SYNTH_DIR)

set_thread_count $::env(NUM_CORES)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------
# Slow corner only. LVT comes first and sets the time unit in ps. The
# SRAM views are in ns, so they are read last.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
set macros {fakeram7_64x256 fakeram7_256x256 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# DFFHQx4 has no scan twin, so every flop must be a DFFHQN. Scan flops are
# swapped in after the floorplan, and the clock gates stay usable.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*}

# ------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------
# Registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
set list_dir [file dirname $file_list]
set sources {}
set include_dirs {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend include_dirs {*}[split [string trimright $folder +] +]
        continue
    }
    if {![file exists $line] && [file exists $list_dir/$line]} {
        set line $list_dir/$line
    }
    if {![file exists $line]} {
        error "source $line of $file_list not found"
    }
    lappend sources $line
}
close $channel

set rtl_options [list -top fec_decoder]
foreach folder $include_dirs {
    lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}$sources
link_design

read_sdc -read_dir $signoff_dir $sdc_file

# Instantiated clock gates stay even where an enable is constant
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
set_dont_touch $clock_gates
puts "Clock gates kept: [llength $clock_gates]"

# Metal-programmable bits keep both tie cells, the bit's net and its
# read gate, so that no constant is folded into the read multiplexer
set metal_bits [get_cells -hierarchical *u_metal_bit]
set_dont_touch $metal_bits
set_dont_touch [get_cells -hierarchical *u_metal_bit/*]
set_dont_touch [get_nets -hierarchical *u_metal_bit/*]
puts "Metal bits kept: [llength $metal_bits]"

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

report_results
report_results                 > $out_dir/results.txt
report_cell_usage -flat        > $out_dir/cells.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/fec_decoder.v
