ac6cc5c86f7bd02e1942fb8bff83609d792c54f699715b3d9b1e4069cf91b211  5_route.def
