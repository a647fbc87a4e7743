# Lane settings that break the floorplan targets: signals on TopMetal1, the core sized for 60% and no keep-out
export MAX_ROUTING_LAYER = TopMetal1
export HSD_UTILIZATION = 0.60
export HSD_MACRO_HALO = 0
