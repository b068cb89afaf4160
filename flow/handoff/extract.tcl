# Top parasitics for chip integration

source flow/bpu/settings.tcl
set_thread_count 2
set work $::env(HANDOFF_WORK)
file mkdir $work

foreach lib [corner_libraries SS] { read_liberty $lib }
read_db $build/8_final.odb
source $platform/setRC.tcl

# Extract with the platform's rules, as the bank's final stage does
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/bpu.spef
puts "extract: wrote $work/bpu.spef"
