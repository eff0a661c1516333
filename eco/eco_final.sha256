515c228e2b7a056c4ab83a19431033d091dfac2dd1f1b497f30c063f5c297869  6_final.def
