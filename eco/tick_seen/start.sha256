64c4f18e9dc795bf05b71abd8be5cae8a34c435da7156037f8130fe4f0b8b3c4  build/eco/fill/final/glv_datapath.def
