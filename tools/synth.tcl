# Synthesis of one level

# read the arguments: top, file list, constraints, output folder
lassign $argv top file_list sdc out_dir
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# read the slow corner, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set is_chip [string match *_chip $top]
if {$is_chip} {
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
}
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# read the wires and cell sizes of the process
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$is_chip} {
    read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
}

# bar pads in logic, scan flops until the layout swaps them, and the cells that the platform bars
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_dllrq_1}

# keep every register under its RTL name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# read the sources of the level
set handle [open $file_list]
set files [split [string trim [read $handle]] "\n"]
close $handle
if {$is_chip} {
    read_rtl -top $top -blackbox [regsub {_chip$} $top _core] {*}$files
} else {
    read_rtl -top $top {*}$files
}

# read the functional constraints from the project root
read_sdc -read_dir flow/sdc $sdc

# build and write
file mkdir $out_dir
synthesize -stages $out_dir/${top}_stages
write_netlist $out_dir/$top.v
report_results > $out_dir/${top}_results.txt
report_cell_usage > $out_dir/${top}_cells.txt
report_design_area > $out_dir/${top}_area.txt
write_register_record $out_dir/${top}_registers.txt
