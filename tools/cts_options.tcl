# laypnr options for the clock tree

# Estimate wires by the extraction rules from here on, so that the tree builder balances the wires that the router
# will make. With set_wire_rc alone it priced the 20 to 45 um wires from the SRAM clock gates to the SRAM clock pins
# 15 to 34 ps slower than they routed, and the SRAM clock pins came out that much early (run final-5). With the
# rules its estimate of every sink was within 7 ps of the routed arrival.
set_extraction_rules_file $::env(RCX_RULES)
