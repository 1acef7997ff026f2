d831a5adac3eb919def3bd4d08bfa473a648cf67b26bea828f7ba335562ced48  smd_slice.def
