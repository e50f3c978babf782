# OUTLINE
# Both levels take their outline from the top's core, sized from the cells and memories
# of both levels at this utilization and aspect ratio (width over height).
CORE_UTILIZATION := 53
CORE_ASPECT := 1.6
# Width and height of the top's core in um, which freeze the outline. Empty sizes it
# from the latest synthesis.
CORE_SIZE := 209.088 133.92

# Share of the core height that the partition takes in the north. Empty gives it the
# partition's share of the cells and memories, so that both levels fill alike.
FENCE_SHARE :=
