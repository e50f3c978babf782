# OUTLINE
# Both levels take their outline from the top's core, sized from the cells and memories
# of both levels at this utilization and aspect ratio (width over height).
CORE_UTILIZATION := 53
CORE_ASPECT := 1.6
# Width and height of the top's core in um, which freeze the outline. Empty sizes it
# from the latest synthesis. The core is one macro grid step (2.16 um) lower than the
# outline frozen in run 06, since the top's high-effort synthesis left that one at 52.3%.
CORE_SIZE := 209.088 131.76

# Share of the core height that the partition takes in the north. Empty gives it the
# partition's share of the cells and memories, so that both levels fill alike. It is
# pinned so that the partition keeps its 49.68 um height in the lower core.
FENCE_SHARE := 0.377
