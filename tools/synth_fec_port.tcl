set out [lindex $argv 0]
file mkdir $out

# libraries at the slow corner; the first file sets the units, so the SRAM view comes last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

set_thread_count 8

# cells
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sighold}

# Registers keep their names and values as written until the outline is frozen, so that the
# netlist pairs register for register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Enables of register banks become clock gates beside those that the RTL instantiates. The gate's
# test enable is tied low here and joins scan_en when the chains are stitched.
set_clock_gating -cells sg13g2_slgcp_1

# sources, package first
# A second word overrides PE_COUNT, for the cell count runs only.
set pe_count [lindex $argv 1]
set sources [list rtl/gf_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ne "rtl/gf_pkg.sv"} {
        lappend sources $file
    }
}
if {$pe_count ne ""} {
    read_rtl -top fec_port -parameter PE_COUNT=$pe_count {*}$sources
} else {
    read_rtl -top fec_port {*}$sources
}

read_sdc -read_dir /opt/signoff constraints/fec_port.func.sdc

synthesize -stages $out/hints
write_hints $out/hints

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
