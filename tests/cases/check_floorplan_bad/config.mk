# Layout settings of the bad floorplan case
export CORE_AREA = 1.080 1.080 152.010 109.620
export LANE_SRAM_CHANNEL = 10.0
export LANE_SRAM_HALO = 1.08
export SCAN_CHAIN_LIMIT = 250
export MAX_ROUTING_LAYER = M7
