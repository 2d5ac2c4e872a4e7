# Settings of a faulty cache floorplan: routing one layer too high
set route_layers M2-M7
