# OUTLINE
# Both levels take their outline from the top's core, sized from the cells and memories
# of both levels at this utilization and aspect ratio (width over height).
CORE_UTILIZATION := 53
CORE_ASPECT := 1.6
# Width and height of the top's core in um, which freeze the outline. Empty sizes it from
# the latest synthesis. The core sized from synthesis routed at 55.7%, since placement and
# repair add more to the cells than the planner allows for, so this one holds the routed
# cells and memories of the first layout at 53%. Widths of 247.968 to 251.424 um put the
# east base context memory between two VDD straps of M7, which leaves it off the grid.
CORE_SIZE := 247.104 155.52

# Share of the core height that the partition takes in the north. Empty gives it the
# partition's share of the cells and memories, so that both levels fill alike. It is
# pinned so that the partition keeps its height when synthesis moves the shares.
FENCE_SHARE := 0.51
