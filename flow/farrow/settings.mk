# Farrow regions
# With FARROW_REGIONS at 1, each lane's Farrow registers get a region from
# FARROW_REGION_WEST (a fraction of the core width) to the east edge of the
# core. FARROW_REGION_LOGIC at 1 adds the logic in front of them.
export FARROW_REGIONS      ?= 0
export FARROW_REGION_WEST  ?= 0.90
export FARROW_REGION_LOGIC ?= 0
