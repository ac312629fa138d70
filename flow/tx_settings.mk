# The new wiring stays on Metal2 and Metal3, so that Via4 and the layers
# above keep their masks.
TX_TOP_LAYER = Metal3
