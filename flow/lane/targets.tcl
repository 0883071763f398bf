# Floorplan and scan targets of r2m_lane, from the Selkirk-R2M specification

set target_utilization 0.58
# A placed lane has no tree, hold buffers or routing repair yet, so it may sit
# under the target, never over it. The tenth run's lane grew from 44.0%
# placed to 56.9% at sign-off, and the band allows 16 points.
set placed_utilization {0.42 0.58}

# First matching pattern wins
set target_pin_sides {ring_* north * south}
set target_pin_layer M5
set target_limits signoff/r2m_lane.limits.toml

# Cells within the keep-out depth of a pin edge fill at most this share of it
set target_edge_density 0.55

# Instance pattern and orientation of every macro; the lane has none
set target_macros {}

# Chain index and the clock domains it holds, in order
set target_chains {0 clk_ring 1 clk_mesh}
