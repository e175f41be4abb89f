# Extraction of a saved stage in a session of its own
# extract_parasitics rewrites the routed wires as it reads them: it drops the detailed router's
# patches and leaves steps that the router refuses to read back (DRT-1010). A detailed route after
# an extraction in the same session counted about 940,000 violations, most of them shorts and
# minimum-area faults on every layer (runs r08 and r09). So a stage that routes after reading
# extracted parasitics gets them from this session, which saves no database.
source [file join [file dirname [info script]] setup.tcl]

load_stage $::env(EXTRACT_STAGE)
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
    error "extract: no SPEF was written for $::env(EXTRACT_STAGE)"
}
