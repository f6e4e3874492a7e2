# Channel estimator, release 2.1: power, drop and supply current of the ECO layout at one corner
include = "signoff/channel_estimator_eco.toml"
name = "channel_estimator_eco_$power_corner"

# The specification's targets hold at 1.08 V and 125 C. Give another corner with -D power_corner=NAME.
[vars]
power_corner = "slow_1p08V_125C"

[power]
corner = "$power_corner"
