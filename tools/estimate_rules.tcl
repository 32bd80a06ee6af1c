# Wire estimates from the extraction rules

# The layout tool's estimates then foretell the extraction of the routed
# wires, which the tree builder balances against. Sourced by the flow where
# ESTIMATE_RULES names this file.
set_extraction_rules_file -flow $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
