# ============================================================================
# synth.tcl : gatesyn synthesis of gpm_blender
# ============================================================================

# Inputs come from make (tools/tools.mk and flow/flow.mk):
#   SYNTH_TOP SYNTH_FILES SYNTH_SDC SYNTH_SDC_DIR SYNTH_LIBS SYNTH_LEFS
#   SYNTH_DONT_USE SYNTH_THREADS SYNTH_NETLIST SYNTH_REPORTS
set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# The first file sets the units, so the slow LVT library comes first and the
# macros last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# The LEF views give the estimate its wires and the cells' sizes.
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# ---------------------------------------------------------------- sources
set sources {}
set includes {}
set list_file [open $::env(SYNTH_FILES)]
foreach line [split [read $list_file] "\n"] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[string match +incdir+* $word]} {
            lappend includes {*}[split [string range $word 8 end] +]
        } else {
            lappend sources $word
        }
    }
}
close $list_file

set read_options [list -top $top]
foreach folder $includes {
    if {$folder ne ""} {
        lappend read_options -include $folder
    }
}

# ---------------------------------------------------------------- rules
# Registers stay as written, so that signoff's register-level checks and
# the scan chains see the RTL's registers, and none holds its complement.
set_keep_registers
set_register_policy keep
set_design_rules -same_polarity

read_rtl {*}$read_options {*}$sources

# ---------------------------------------------------------------- constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ---------------------------------------------------------------- build
synthesize -stages $::env(SYNTH_STAGES)

report_results                > $reports/synth_results.txt
report_cell_usage             > $reports/synth_cells.txt
report_design_area            > $reports/synth_area.txt
report_checks -path_count 20  > $reports/synth_paths.txt
write_netlist $netlist
