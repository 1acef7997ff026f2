e80797fe14e8a56f9f3032252566f7395a32f1a1ba782f8c364633bcead14417  smd_slice.def
