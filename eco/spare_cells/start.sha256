da917aff31854af19f8c719d8ccd1489c0f973d131d63363c69babd000e22631  build/eco/earlier_strips/final/glv_datapath.def
