c9e315828c85faf87d017ab2b05a6f63a9bafdd15296976057f3806cc68768b6  smd_slice.def
