# Global route set-up

# Repair setup on the global routes to the stage margin
source $::env(STAGE_MARGINS_TCL)
set ::env(SETUP_SLACK_MARGIN) $::stage_margin_ps(grt)
puts "grt_pre: setup margin $::env(SETUP_SLACK_MARGIN) ps"
