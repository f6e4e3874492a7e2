# Router hook for the ECO stage

# Have the estimates foretell extraction, also after the stage reads setRC.tcl again, since set_layer_rc alone
# gave a third of the extracted wire capacitance
set_extraction_rules_file -flow $::rcx_rules
