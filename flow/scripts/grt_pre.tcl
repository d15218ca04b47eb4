# Global route set-up

# Repair setup on the global routes to the stage margin
source $::env(STAGE_MARGINS_TCL)
set ::env(SETUP_SLACK_MARGIN) $::stage_margin_ps(grt)
puts "grt_pre: setup margin $::env(SETUP_SLACK_MARGIN) ps"

# The level's own global routing set-up again, where it has one, now that the die is drawn
if {[info exists ::env(LEVEL_ROUTING_TCL)] && $::env(LEVEL_ROUTING_TCL) ne ""} {
  source $::env(LEVEL_ROUTING_TCL)
}
