# Probe layout extraction

# Read the probe layout
read_lef $::env(PROBE_TECH_LEF)
read_lef $::env(PROBE_CELL_LEF)
read_def $::env(PROBE_DEF)

# Extract with one set of rules
# Sign-off extracts the same way, with one corner and the rules' first model.
puts "kit_update_extract: rules $::env(PROBE_RULES)"
define_process_corner -ext_model_index 0 probe
extract_parasitics -ext_model_file $::env(PROBE_RULES)
write_spef $::env(PROBE_SPEF)
puts "kit_update_extract: wrote $::env(PROBE_SPEF)"
