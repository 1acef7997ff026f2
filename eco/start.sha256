d274b8eaf16c9146f6035aa3c268eb820e5be342509b4b5d5b8dff6f81a5507a  smd_slice.def
