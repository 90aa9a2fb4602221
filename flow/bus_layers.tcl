# Bus layers: layer pairs for the long buses of the bus plan, before global routing
