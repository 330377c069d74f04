# the placer's estimates on global routes then follow the extraction rules, which the routed layout is timed by;
# with the platform's wire values the tree read 14 ps more skew and 19 ps less macro lead at FF than extracted
set_extraction_rules_file $platform/rcx_patterns.rules
