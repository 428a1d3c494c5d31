# Parasitics of a placed layout, estimated from placement
foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_db $::env(ESTIMATE_DB)
read_sdc $::env(ESTIMATE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "estimated: $::env(ESTIMATE_SPEF)"
