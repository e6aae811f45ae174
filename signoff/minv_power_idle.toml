# The block idle after a packet, for the power check alone (run with its own --out), held to the
# revision's goal at the typical corner; everything else is minv_power_modes.toml's.
include = "signoff/minv_power_modes.toml"

[[goal]]
figure = "power_mw"
max = 10
