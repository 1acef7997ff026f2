5f6b73f294759fac163a949e5f3ac9b40c5987dadac1c62263b9c80740022a0e  smd_slice.def
