49d06c2cf9631555534a4d8e270b7c5d1833d826ab245cfa7318007676b9d047  build/eco/dark_columns/final/glv_datapath.def
