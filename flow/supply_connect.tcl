# Supply connection of cells added since the power grid
global_connect
