5975aed0ca15a5737e50e62730b96e8f  9_final.def
