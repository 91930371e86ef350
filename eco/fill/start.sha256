7bc6d32fbd2e55c3ed4ace55c5490d189612f4e97bc8d65469bdd706dd984f3f  build/eco/spare_cells/final/glv_datapath.def
