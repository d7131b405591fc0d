# cells added by placement and repair join the supplies by the grid's rules
global_connect
