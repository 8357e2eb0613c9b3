# Estimates before routing from the extraction rules, in the router's own
# forecast model. No stage sources this. scripts/stage_slack.tcl does when
# STAGE_HOOK names it, to time a saved stage on these estimates.
#
# set_layer_rc and set_wire_rc end estimates by rules, and read_constraints
# calls set_wire_model, so this must come after the last read_constraints.
# The model reads the rules at nominal, without the slow corner's scale on
# capacitance. ESTIMATE_RULES can name a copy of the rules scaled by hand.
foreach {layer ohms} $::via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::rcx_rules
if {[info exists ::env(ESTIMATE_RULES)]} {
  set rules $::env(ESTIMATE_RULES)
}
set_estimate_model forecast
set_extraction_rules_file $rules
