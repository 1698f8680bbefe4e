# Core 3,865.92 x 967.68 um at 4:1, from 50% of the standard-cell area measured at the floorplan.
# The flow snaps the core to 8,054 sites and 256 rows. The die leaves 10 um around it.
export DIE_AREA = 0 0 3886 990
export CORE_AREA = 10 10 3876 980
