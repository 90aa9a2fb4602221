# Bus stations: regions for the stations of the bus plan, before global placement
