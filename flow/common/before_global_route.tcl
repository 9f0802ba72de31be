# Global route settings

# Repair setup at global route with a wider margin than at placement. The
# hash partition lost 14 ps of setup from these parasitics to extraction.
set ::env(SETUP_SLACK_MARGIN) $::env(PSR_ROUTE_SETUP_MARGIN)

# Leave slew margin, because the extracted slew of a long scan hop came out
# 1% over the limit at the slow corner
set ::env(SLEW_MARGIN) $::env(PSR_ROUTE_SLEW_MARGIN)
