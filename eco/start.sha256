b1d5f69c08a3727eaa98a4776c242c8105d40e647ebcdb08f3f31b041e8ac1d9  smd_slice.def
