# Layout hook of the router

# Estimates follow the extraction rules, which see the coupling that the platform's plain
# values leave out (placed and global-routed loads read up to 85% low on long nets)
set_extraction_rules_file $::platform/rcx_patterns.rules
