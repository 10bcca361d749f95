# Hooks of the layout tool (laypnr) for the flow's scripts
# The flow's scripts keep to OpenROAD's commands; LAYOUT_HOOKS names this file for them.

# Pad only the endpoints that miss the hold margin
# OpenROAD's hold repair also pads endpoints that meet the margin narrowly. On the routed layout of
# run eco-1 it took 1,794 buffers for 28 misses, and laypnr's -hold_missed_only took 27.
proc hold_repair_options {} {
    return {-hold_missed_only}
}
