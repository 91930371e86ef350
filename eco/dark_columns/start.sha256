62cfe49331aed90d1a3f6508f6c02af76f34a57e708b9047b24a78ad9e641aae  build/flow/final/glv_datapath.def
