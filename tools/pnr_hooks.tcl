# Router settings beyond OpenROAD's commands

# estimate wires from the extraction rules that sign-off uses
set_extraction_rules_file -flow $::env(RCX_RULES)
