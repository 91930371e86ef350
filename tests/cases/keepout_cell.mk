export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PIN_ORDER_FILE = tests/cases/keepout_cell_pins.txt
