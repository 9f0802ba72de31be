# Global route settings

# Repair setup at global route with a wider margin than at placement. The
# hash partition lost 14 ps of setup from these parasitics to extraction.
set ::env(SETUP_SLACK_MARGIN) $::env(PSR_ROUTE_SETUP_MARGIN)

# Leave slew margin, because extraction gave a lane net of 88 loads 13% more
# slew than these parasitics, 0.36 ns against a limit of 0.32 ns
set ::env(SLEW_MARGIN) $::env(PSR_ROUTE_SLEW_MARGIN)
