# Top hold ECO constraints

source flow/entiat_apc/flow.sdc

# Slew limit
# The sign-off holds every pin to 320 ps and found four pins of run 13 at up to 343 ps, at the lanes' scan
# outputs and a wire buffer, so the ECO's repair aims 40 ps under the limit. Placement keeps the library's limits, since a tighter one there spread the beam
# link's buffer trees.
set_max_transition 280 [current_design]
