# flow settings with signal routing allowed onto the core grid's TopMetal1, which check_targets must fail
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
