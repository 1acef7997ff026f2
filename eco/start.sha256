1bff2f111974f139bc561316e0c86cd449f49d1635e5a45cee61bf20cb34e0c0  smd_slice.def
