c8c6bbb5819597e3ff5e655795aa5117  13_final.def
