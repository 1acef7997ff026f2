aa9979145f2c3e69a1ec87582d8b1aa3c1645f1a3a5d7ac8eacf8e1da13ddbac  smd_slice.def
