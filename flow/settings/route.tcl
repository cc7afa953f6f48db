# Routing

# Global route: share of the tracks held back for the detailed router. M4 to M7
# keep less back, because the SRAMs' pin edges crowd M4 and the chain buses
# pass over the SRAMs higher up.
set route_layer_adjustments {M2-M3 0.25 M4-M7 0.15}
# Detailed routing starts only on a global route without overflow and with a
# setup slack at the slow corner no worse than this (ps)
set route_least_slack -20

# Detailed route: a run that is not clean by then stops (s)
set route_time_limit 1200
