# chcomp_engine, layout: the functional constraints with scan_en left free (ps, fF)

source [file join [file dirname [info script]] chcomp_engine.func.sdc]

# test controls
# Layout repairs hold only on paths it times, so scan_en stays free here and the shift paths
# get their hold buffers too. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
