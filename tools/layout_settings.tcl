# Layout tool settings of the block

# Turn off the repairs against switching neighbours
# No limit of the block asks for them. On the routed top they buffered
# 14,279 nets into and over the slices (16,415 buffers) at global route.
# The setting is kept in the database, so it is given once after the
# floorplan.
set_signoff_parts -noise_cures 0
